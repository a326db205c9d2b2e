# The functional mode at 115 MHz (8.70 ns), the main mode of releases 1.0, 1.1 and 1.2. It is included ahead of
# signoff/fde.design.toml, whose shift mode comes second.
[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]
