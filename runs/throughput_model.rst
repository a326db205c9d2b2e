=====================================
Throughput model of the replay scheme
=====================================

We ran the throughput model on the frame workload before any lane RTL existed, to choose how a lane handles a
lost pixel and to see which values of ``LANES`` can reach 0.4 evaluations per lane per cycle. The model steps the
schedule of the Alchiba-FDE specification, section Detection schedule and throughput, cycle by cycle on the real
pixel addresses and tree paths of the two workload tiles (284,196 detector evaluations). Its assumptions are
listed in the Alchiba-FDE reference model document, section Throughput model. The main ones are a loop of six
cycles from a grant to the next request of the same window, a node file whose second buffer loads the next tree
in 17 cycles while the first is in use, a bitmap walk of one word a cycle sharing node store macro 1 with the
masked pass-bit writes, and refinement after detection inside the measured time.

.. code-block:: text

   python3 model/throughput.py --entries 1 2 3

"Replay" is the number of evaluations a lane may leave waiting for a lost pixel. With one entry the lane stops
issuing until its evaluation has all its pixels, which is the lane that stalls on every loss. "Words" is the mean
number of bank words granted per cycle, "shared" the fraction of served requests that rode on another request's
grant, and "lost" the fraction of new evaluations that missed a pixel in their first cycle.

===== ======== ========= ============= ===== ====== =====
LANES Replay   Cycles    Evals/lane/cy Words Shared Lost
===== ======== ========= ============= ===== ====== =====
3     stall    216,253   0.438         2.41  0.080  0.757
3     2        153,442   0.617         2.81  0.239  0.819
3     3        128,345   0.738         3.01  0.320  0.863
4     stall    195,147   0.364         2.53  0.127  0.821
4     2        133,842   0.531         2.91  0.314  0.866
4     3        110,685   0.642         3.08  0.400  0.904
5     stall    181,786   0.313         2.64  0.152  0.859
5     2        122,498   0.464         2.98  0.357  0.901
5     3        100,408   0.566         3.15  0.444  0.933
6     stall    170,670   0.278         2.74  0.176  0.881
6     2        113,766   0.416         3.04  0.391  0.923
6     3        92,544    0.512         3.21  0.478  0.950
===== ======== ========= ============= ===== ====== =====

The stalling lane reaches 0.364 at four lanes, close to the 0.37 that the Alchiba-FDE design review found with
random offsets (finding R6). It fails because most new evaluations lose a pixel, and a stalled lane leaves its
other ready windows idle while the banks grant only 2.5 words a cycle. With two replay entries the lane keeps
issuing, replayed requests pick up words that newer requests opened, and sharing rises from 13% to 31%. The same
four lanes then reach 0.531. Refinement and records add about 560 cycles per tile, under 1% of the run.

We keep the structure of the plan, two replay entries per lane with granted pixels held and the oldest request
first across all banks. It clears 0.4 at every ``LANES`` from 3 to 6. A third entry would add about 0.1 more, but
it costs one more held evaluation per lane and a wider age compare in the single-cycle arbiter, and the margin is
not needed.

The plan expected ``LANES`` above 4 to miss 0.4, because five lanes ask for 4.0 words a cycle before sharing.
On the workload's real addresses sharing is 36% at five lanes and 39% at six, so both still pass in the model
(0.464 and 0.416). The margin at six lanes is thin. With a loop of eight cycles instead of six, four lanes give
0.525 and six lanes 0.411, so the loop length matters little and the banks set the limit. Most of the time goes
to stage 0, which ends at about 42,200 of 66,700 cycles per tile at four lanes, and stage 1 ends at about 63,000.

Not covered: the model has no RTL behind it yet, so these figures are estimates until the workload run of the
testbench measures ``evals_per_lane_cycle``. Tree loads from node store macro 1 (trees 28 and up) are not
charged against the bitmap port, and the landmark unit's timing is a simple estimate of seven cycles a node.
