27: the logic cell count of releases 1.4 and 1.4.1
=================================================

Run 26 gave release 1.4.1 a sign-off logic cell count 91 below release 1.4's (38,353 against 38,444), although
the ECO used one spare AND gate and added, removed, resized or moved no cell. Run 27 looks for the cause. It builds
both releases again (``make spare metal_eco``, layouts byte for byte those of run 26) and runs the sign-off
command's ``size`` check on each (``signoff run --only size`` with an ``--out`` folder of its own).

The sign-off command counts cells in the netlist named as ``files.synth``, buffers and ties aside (``signoff help
logic``), not in the layout. Release 1.4 names its own synthesis of release 1.3's RTL, and release 1.4.1 a fresh
synthesis of the patched RTL, which is the reference of its equivalence check. Both hold 42,211 cells, and the
``size`` check gave ``synth_cells=42203`` for both. Counted by kind, the two netlists differ all over the design:

==============================  ========  ========  ======
Cells of ``files.synth``        1.4       1.4.1     change
==============================  ========  ========  ======
All                             42,211    42,211    0
Buffers and ties                3,759     3,850     +91
Logic (the rest)                38,452    38,361    -91
``sg13g2_buf_1`` / ``_2``       3,492     3,755     +263
``sg13g2_buf_4``                265       93        -172
``sg13g2_inv_1``                3,493     3,355     -138
``sg13g2_nand2_1``              2,592     2,694     +102
==============================  ========  ========  ======

The one-line patch changed how synthesis mapped and buffered the whole netlist, so the fresh netlist has 91 more
buffers and 91 fewer logic cells at the same total. The layout of release 1.4.1 is release 1.4's with one spare
gate wired in, and its final netlist has the same cells of every kind as release 1.4's (167,869). The figure is
therefore a property of the reference netlist and says nothing about the layout. The counts above come from the
two ``synth/fde.v`` files of run 27, and the table's last four rows list the kinds that moved most.
