29: the sign-off of release 1.5
===============================

Run 29 is ``make compact`` and ``make compact_signoff SIGNOFF_THREADS=8`` on the layout of run 28: the fill ECO of
release 1.1 on the routed release 1.5 database, the sign-off of ``signoff/fde-compact.toml`` and the own checks of
release 1.5 with the fill grounded. It took three whole sign-offs, each about 50 minutes with the own checks; the
first two failed on the fill and led to the fixes below. The layout itself (final DEF 2df5573a...) did not change
between them. This is not the release run: ``make signoff`` from a clean checkout, building and signing off all
seven releases, has not been run for release 1.5.

The first sign-off: Metal2 and Metal3 short in the windows around the notch
-------------------------------------------------------------------------

With the tiles of release 1.1 every check passed but the kit's deck::

    fail rule/M2Fil.h: 1 of '... Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1503.20, 800.00)
    fail rule/M3Fil.h: 1 of '... Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1503.20, 800.00)

The own check ``density`` failed on the same two rules. Measured over 800 um windows stepped by 50 um on the filled
GDS, the worst window of release 1.5 lies at x = 1,100 to 1,900 um and y = 400 to 1,200 um, with 21.8% of Metal2 and
24.4% of Metal3; release 1.4.1's worst window held 25.0% and 26.9%. The window holds the whole notch (30% of its
area, empty) and, because the band is now only 648 um tall, 120,000 um2 of banks 1 and 3, whose own Metal2 and Metal3
are sparse and where the fill may not go. The rest of the window, mostly the dense band, held 31.6% Metal2. The
allowed ground there (0.42 um from every wire, outside the clock keep-outs) was 139,000 um2, of which the tiles used
59,000 um2, since tiles of 1 to 3 um fit poorly between the band's wires.

The fix fills Metal2 and Metal3 of release 1.5 densely (``FILL_DENSE`` in ``flow/compact.mk``,
``eco/fill_metal.py --dense``): the allowed ground itself, opened to the 1 um minimum width, cut into pieces of at
most 5 um by 0.45 um lines, then the tiles in what is left. Releases 1.0 to 1.4.1 keep their tiles.

The second sign-off: fill narrower than 1 um
--------------------------------------------

The dense fill brought the window to 25.6%, but the deck found necks and notches in the pieces::

    fail rule/M2Fil.a1: 808 of 'Min. Metal2:filler width = 1.00'
    fail rule/M2Fil.b: 10 of 'Min. Metal2:filler space = 0.42'
    fail rule/M3Fil.a1: 426 of 'Min. Metal3:filler width = 1.00'
    fail rule/M3Fil.b: 4 of 'Min. Metal3:filler space = 0.42'

Opening a Manhattan region leaves corners where two parts meet diagonally closer than its width, and a piece can
come closer than 0.42 um to itself across a notch. The fill now runs the same width and space checks on the merged
pieces, cuts each fault's box away and opens the rest again, up to five times, and drops any piece that still
breaks a rule. Dropping every faulty piece whole kept only 23.7% in the window, and the local cuts keep 26.0%. The
fill's own width, space and maximum-width checks find nothing on either layer.

The third sign-off
------------------

::

    PASS  goals        5 of 5 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 is left to the chip ...]
    SIGNOFF OPEN fde-compact (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    own checks of release 1.5: all of 9 passed

The one open item is the TopMetal2 density minimum that every filled release has (``signoff/pending``). The own
checks are ``fill_only``, ``own_checks`` (the hand-off views, scan shift, four states, pass-through, clock tree,
slack, views, abutment, utilization and bench monitors), ``density``, ``seam_drc``, ``sdc_grade``, ``spare_reach``,
``compact_gate_activity``, ``feed_points_check`` and ``compare_pins``. Excerpts::

    PASS outline: 1903.20 x 1614.06 um; the rule of 65% gives 425 rows, a die 1903.20 x 1614.06 um
    PASS utilization: 0.650 of 2856118 um2 from the synthesized cells, the rule's 0.65 within 0.005
    PASS placed utilization: 0.724 with scan flops and repair buffers, at most 0.817
    PASS band density: 0.739 of the central band's rows (y = 477.3 to 1105.1 um), at most 0.78
    PASS north pins: 111 pins against 111, x offsets, layers, shapes and order kept
    PASS clock: clk at y = 807.24 um, the west edge's middle at 807.03 um
    PASS VDD: 190 points in the description, 190 from the layout's straps
    PASS VSS: 185 points in the description, 185 from the layout's straps

Density with the fill (deck, run 29): Activ 36.9%, GatPoly 20.4%, Metal1 44.4%, Metal2 40.9%, Metal3 41.4%, Metal4
41.8%, Metal5 44.6%, TopMetal1 34.0%, TopMetal2 0%. The seam DRC joined two copies at 1,614.06 um and found no
marker. The Liberty models are within 31.1, 23.7 and 20.4 ps of the block (slow, typical, fast), and two abutted
copies close with seam setup +4.60 ns and seam hold +0.43 ns (fast).

Hold in scan shift
------------------

Release 1.4's shift hold at the fast corner was +0.018 ns. In release 1.5 the scan enable's port buffer drives the
root buffer alone, and hold is repaired with the scan enable free as well (specification, Scan enable and hold). The
repair stage's second hold pass found 281 endpoints short of the 0.1 ns margin and added 276 buffers, mostly on the
scan data inputs, whose paths release 1.4 never repaired. Hold in both modes at the fast corner is now +0.068 ns on
the sign-off extraction and +0.083 ns with the fill grounded, above the aim of +0.05 ns. The scan enable tree has
1,695 buffers and inverters against 1,657 in release 1.4, and its pins sit 4 to 43 stages from the pin against 1
to 19, because hold repair now pads its branches. That costs nothing in the functional mode, where the scan enable
is static, and the shift mode's setup stays at +17.9 ns of its 40 ns period.

Release 1.4.1 against release 1.5
---------------------------------

Generated by ``make release_table_1.5`` (``scripts/compare_releases.py --spare --layout``). Release 1.4.1's
sign-off and own figures are those of its release run (run 26), whose layouts ``make metal_eco`` gave again byte for
byte in this session, and its layout figures are read from that build by ``scripts/layout_figures.py``. The figures
of release 1.5 are run 29's.

==================================================  ===================  ===================
Figure                                              1.4.1                1.5
==================================================  ===================  ===================
Die (um)                                            1,903.20 x 1,961.82  1,903.20 x 1,614.06
Die area (um2)                                      3,733,740            3,071,880
Core rows                                           517                  425
Utilization at the start                            52.8%                65.0%
Cell density, central band, final                   0.475                0.739
Cell density, all rows, final                       0.431                0.611
Global route, tracks used                           27.7%                34.3%
  Metal2                                            29.2%                36.7%
  Metal3                                            28.8%                38.7%
  Metal4                                            34.9%                43.6%
  Metal5                                            22.1%                26.1%
Global route overflow (tracks)                      65                   23
Clock period (ns)                                   8.00                 8.00
Setup, func, slow, sign-off extraction (ns)         +0.372               +0.397
Setup, func, typ, sign-off extraction (ns)          +3.227               +3.198
Setup, func, fast, sign-off extraction (ns)         +3.608               +3.589
Setup, shift, slow, sign-off extraction (ns)        +21.887              +17.888
Hold, func, slow, sign-off extraction (ns)          +0.295               +0.323
Hold, func, fast, sign-off extraction (ns)          +0.080               +0.068
Hold, shift, slow, sign-off extraction (ns)         +0.226               +0.323
Hold, shift, fast, sign-off extraction (ns)         +0.018               +0.068
Setup, func, slow, with fill (ns)                   +0.156               +0.170
Setup, func, typ, with fill (ns)                    +3.116               +3.053
Setup, func, fast, with fill (ns)                   +3.546               +3.510
Setup, shift, slow, with fill (ns)                  +21.235              +16.735
Hold, func, slow, with fill (ns)                    +0.314               +0.315
Hold, func, fast, with fill (ns)                    +0.087               +0.083
Hold, shift, slow, with fill (ns)                   +0.256               +0.315
Hold, shift, fast, with fill (ns)                   +0.022               +0.083
Cells after synthesis                               42,203               42,203
Placed cells (with fill cells)                      52,904               52,911
Logic cells                                         38,353               38,353
Cell area (um2)                                     967,084              966,571
Utilization (%)                                     55.7                 67.8
Power, typical corner, workload (mW)                68.00                67.75
  clock (mW)                                        10.49                10.35
  sequential (mW)                                   21.30                21.67
  combinational (mW)                                8.95                 8.48
  SRAMs (mW)                                        27.26                27.26
  leakage (mW)                                      0.015                0.015
Workload (ns)                                       1,255,168            1,255,168
Workload energy (uJ)                                85.35                85.04
Bench cycles                                        151,657              151,657
Static drop, worst rail (%)                         0.106                0.124
Clock latency, slow, sign-off (ns)                  1.760                1.784
Clock skew, sign-off (ns)                           0.252                0.333
Port skew, sign-off (ns)                            0.128                0.169
Insertion delay, slow, with fill (ns)               2.173                2.194
Skew over all sinks, with fill (ns)                 0.260                0.365
Port registers from the mean, slow, with fill (ps)  57                   60
Port registers from the mean, typ, with fill (ps)   44                   36
Port registers from the mean, fast, with fill (ps)  44                   37
Wire length (m)                                     4.502                4.233
Vias                                                464,001              472,034
Spare islands                                       62                   54
Spare cell area (um2)                               12,712               11,071
Spare reach, largest over the kinds (um)            217.3                216.7
Frozen check: cells added                           0                    0
Frozen check: cells removed                         0                    0
Frozen check: cells resized                         0                    0
Frozen check: cells moved                           0                    0
Frozen check: nets rerouted                         5                    1
Final netlist: buffers                              7,874                8,319
Final netlist: inverters                            8,112                7,680
Final netlist: delay cells                          269                  329
Final netlist: clock gates                          839                  839
Final netlist: flip-flops                           8,676                8,668
Final netlist: antenna diodes                       1                    1
==================================================  ===================  ===================

The die is 17.7% smaller and the placed cells fill 0.739 of the band's rows against 0.475. Setup at the slow corner
is 25 ps better without fill and 14 ps better with it: the banks' read paths, which bind, are the same, and the
shorter wires to the lanes offset the denser band. The tree's skew over all sinks grew from 0.26 to 0.37 ns and the
port registers stay within 60 ps of the mean. Power fell by 0.25 mW, in the clock and the combinational logic. The static drop rose
from 0.106% to 0.124%, at fewer feed points. There are 445 more buffers and 60 more delay cells, from the hold repair
in shift.

Not done
--------

The release run of all seven releases from a clean checkout. Floating fill was not extracted, and the sign-off
extraction leaves the fill out (tried again here, ``signoff/pending``). The power and drop with the fill were not
measured. The column of three copies was not timed. The dense fill was checked by its own width and space checks and
by the deck only on release 1.5's layout.
