# The functional mode of the 125 MHz grade (8.00 ns), the main mode of release 1.3. It is included ahead of
# signoff/fde.design.toml, whose shift mode comes second.
[[mode]]
name = "func"
sdc = ["constraints/fde_func_125.sdc"]
