# Router settings in the router's own commands, for the top

# The router's noise cures buffer nets among hardened blocks, reset nets and
# block inputs against crosstalk, which neither the kit's timing views nor
# sign-off describe. At the top they put in about 4,000 buffers, in
# global placement and at global routing, where slew and wire length
# needed two.
set_signoff_parts -noise_cures 0
