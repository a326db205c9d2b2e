28: the compact outline and its placement
=========================================

Run 28 lays out release 1.5 (``make compact`` through global route) in the outline that the 65% rule gives for its
fresh netlist: 425 rows, a die of 1,903.20 x 1,614.06 um (3,071,879 um2), 65.0% at the start, a central band of
647.8 um. One outline was tried. Each trial below changes one placement setting, for a reason read from the
previous trial's congestion report, density map and paths, and is judged at global placement and global route.
Each trial took under a minute to the global route at eight threads.

========= ============================================== ========= ========= ========= =============================
Trial     Placement                                      Placed    Global    Overflow  Where the router ran short
                                                         WNS (ns)  route WNS (tracks)
========= ============================================== ========= ========= ========= =============================
A         target density 0.72, no blockage               +0.444    +0.518    1,003     north channel x 600-1,100,
                                                                                       south channel x 1,000-1,200
B         A, north and south channels blocked to 25%     +0.641    +0.526    700       centre channel between banks
                                                                                       2 and 3, Metal2 and Metal4
C         B, centre channel south of the band to 35%     +0.636    +0.593    286       north channel's mouth to the
                                                                                       centre channel, Metal3 and 5
D         C, north channel to 10%                        +0.641    +0.424    1,122     centre channel and the 10 um
                                                                                       east of bank 3
D2        D, routability-driven placement                +0.641    +0.424    1,122     as D (no change)
E         D, tree lanes fenced in and above the band     --        --        --        placement stopped
F         D, pocket beside the track table to 25%        +0.638    +0.584    23        16 tracks in the link
                                                                                       channel, 6 west of the notch
========= ============================================== ========= ========= ========= =============================

Slack is that of the functional mode at the slow corner, with the placed estimate (ideal clock) and with the
global route's wires after the tree; hold after repair was +0.100 ns at the global route in every trial. The
overflow is the router's total after its own extra passes.

What the maps showed
--------------------

Trial A. The placer spread the cells evenly over every free row at the target density: the band at 0.61, the rest
at 0.55. It filled the free rows of the north channel to 0.48 and the south channel's to 0.41, against 0.12 and 0.26
in release 1.4, where the node store, leaf store and track table buses run to the centre channel. The overflow sat
in those two channels (Metal3 556, Metal5 387 tracks).

Trial B. With the channels held to 25% the band took the cells, and the centre channel south of the band, where
the south macros' nets climb to it, rose to 0.61 of its rows against 0.35 in release 1.4. The overflow moved there,
on the vertical layers.

Trial C. With the centre channel also held, 256 tracks were left short in the north channel's mouth to the centre
channel (x 1,000 to 1,200), on nets of the node store. Its free rows held 21% of cells there against 8.5% in
release 1.4.

Trial D. With the north channel at 10%, the north cleared, and the overflow moved to the vertical routes beside the
south banks: the centre channel and the 10 um between bank 3 and the core edge (294 tracks at x = 1,893.6 um). The
nets there are tree lane 2's, 57% of whose cells had moved into the pocket between the track table and bank 3,
against 17% in release 1.4. The pocket reaches the band only through those two gaps.

Trials D2 and E. The placer already swells cells where its route estimate runs short, and asking for
routability-driven placement changed nothing. Fencing the tree lanes into the band and the rows above it, as the plan suggests placing units by
the data flow, stopped global placement with an error: a fence takes its area out of the rest of the core, and the
rest would then have held 268% of its rows.

Trial F. A blockage of 25% over the pocket kept the lanes in the band, and the overflow fell to 23 tracks, fewer
than release 1.4's 65 at the same stage. The band holds 0.715 of its rows at global placement and 0.738 at global
route, the rest 0.38 and 0.40. The global route used 34.3% of the tracks (Metal2 36.7%, Metal3 38.7%, Metal4 43.6%,
Metal5 26.1%), against 27.7% in release 1.4 (``scripts/layout_figures.py``).

.. image:: 28_map_channels.png

.. image:: 28_map_final.png

The maps are trials D and F: cell density in bins of 30.24 um, black where there are no rows, white at 0.9 and
above, the band's edges in blue, and bins with an edge short of tracks in yellow (``make density_map`` and
``scripts/density_map.py --congestion``). Trial F is the release's placement.

The rows above the notch
------------------------

The notch leaves 24.02 um (about six rows) between the core notch and the capture strips of banks 0 and 1, where
bank 1's read data turns west. No trial had an edge short of tracks there, so the south channel kept its depth and
the die its 425 rows.

Worst paths
-----------

At the global route of trial F the worst setup paths are the SRAM reads into their capture registers, as in every
release::

    Startpoint: u_tile_store.u_bank3.u_macro
    Endpoint: u_tile_store.u_bank3.rdata[31]$_DFFE_PP_
                                         9.340   data required time
                                        -8.756   data arrival time
                                         0.584   slack (MET)

The next four are bank 3's and bank 0's reads at +0.586 to +0.588 ns.

Not done
--------

Only the 65% outline was tried: it reached the global route with 23 tracks of overflow and positive slack, so no
second outline was needed. Trial A's DEF and reports were overwritten by trial B and are known only by the figures
above, read during the run. The fences of trial E are in no committed file.
