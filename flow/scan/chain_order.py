#!/usr/bin/env python3
"""Scan chain record: list each chain's own flops, or write a new order in."""
import json
import sys


def flop_key(chain):
    for key in ("flops", "segment"):
        if key in chain:
            return key
    raise SystemExit(f"chain {chain.get('index')} has neither flops nor segment")


def dump(record_path):
    record = json.load(open(record_path))
    for chain in record["chains"]:
        print("\t".join([str(chain["index"])] + chain[flop_key(chain)]))


def apply(record_path, order_path):
    record = json.load(open(record_path))
    orders = {}
    for line in open(order_path):
        fields = line.rstrip("\n").split("\t")
        orders[int(fields[0])] = fields[1:]
    for chain in record["chains"]:
        key = flop_key(chain)
        order = orders.get(chain["index"])
        if order is None:
            raise SystemExit(f"no new order for chain {chain['index']}")
        if sorted(order) != sorted(chain[key]):
            raise SystemExit(f"chain {chain['index']}: the new order holds other flops")
        chain[key] = order
    with open(record_path, "w") as stream:
        json.dump(record, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "dump":
        dump(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "apply":
        apply(sys.argv[2], sys.argv[3])
    else:
        raise SystemExit("usage: chain_order.py dump RECORD | apply RECORD ORDER")
