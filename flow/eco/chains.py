#!/usr/bin/env python3
"""Scan chain record of the ECO top.

  chains.py lengths RECORD                   index and length of each chain
  chains.py update RECORD INSERTIONS OUT     the record with the new flops

INSERTIONS has a line 'chain flop' for each new flop, which the ECO put at
the head of that chain's top segment.
"""
import json
import sys


def main():
    command, record_path = sys.argv[1], sys.argv[2]
    with open(record_path) as stream:
        record = json.load(stream)
    chains = {chain["index"]: chain for chain in record["chains"]}

    if command == "lengths":
        for index in sorted(chains):
            print(index, chains[index]["length"])
        return

    insertions_path, out_path = sys.argv[3], sys.argv[4]
    seen = set()
    with open(insertions_path) as stream:
        for line in stream:
            if not line.strip():
                continue
            index, flop = line.split()
            index = int(index)
            if index not in chains or index in seen:
                sys.exit("chains: chain %d unknown or given twice in %s" % (index, insertions_path))
            seen.add(index)
            chain = chains[index]
            # The database name, with its brackets escaped as the record has them
            chain["segment"].insert(0, flop)
            chain["length"] += 1
            chain["parity"] = chain["length"] % 2
    with open(out_path, "w") as stream:
        json.dump(record, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
