19: the first sign-off of release 1.3, from the working tree
============================================================

Run 19 is the first whole sign-off of release 1.3 (``make grade125_signoff SIGNOFF_OPTIONS=``, so nothing was
recorded), from the working tree with the layout of run 18 built, before the documents of release 1.3 were
written. It did not finish: the machine that ran it was shut down while the DRC deck and the own checks were
still running, and its logs went with it. What it decided is below; the figures are those read off the run
before it stopped.

What it showed
--------------

- Every check of the sign-off command that had finished passed, from ``lock`` through LVS, but ``power`` and
  ``ir``. Those two failed because the configuration named the scan shift mode before the functional one: the
  command takes the first mode that the design description's files give as its main mode, and measured power and
  drop with the shift mode's constraints. The configuration now includes ``signoff/fde-125.func.toml`` (and
  release 1.2's ``signoff/fde.func.toml``) ahead of ``signoff/fde.design.toml``, so that ``func`` stays the main
  mode, as in releases 1.0 to 1.2 (commit f112819).
- With that order, the power and drop checks alone (``signoff run signoff/fde-125.toml --only power,ir``) passed
  on the same layout: 66.725 mW at the typical corner on the locked workload (clock network 9.78 mW, registers
  20.94 mW, logic 8.75 mW, SRAMs 27.26 mW, leakage 0.015 mW), a workload of 1,255,168 ns, and a static drop of
  0.1156% on the worst rail. The bench's own lines in that run::

      BENCH NOTE: run workload, seed 1, clock 8.000 ns
      SIGNOFF clock clk 8.000000 156895

  so the activity behind the power figure was taken at 125 MHz (review row S1): the bench counted 156,895 clocks
  of 8.00 ns over the whole run, of which the workload itself takes 151,657.
- The same check of release 1.2 (``signoff/fde-lowpower.toml --only power,ir``) passed with the new order of its
  files, so the move changed no earlier release's verdict.

The drop, 0.1156%, lies a little above the plan's expectation of about 0.11% (review row S9): release 1.2's 0.099%
at 62.3 mW scales with power to 0.106% at 66.7 mW. The difference was not traced further (the layout of release 1.3
is a new one, so its currents are not spread as release 1.2's are); it is 26 times below the 3% limit. Run 20
repeats every check of this run to the end.
