=====================
Alchiba-FDE documents
=====================

- `Alchiba-FDE specification <spec.rst>`_: the design, schedule, memory map, functions, floorplan, power and
  timing budget
- `Alchiba-FDE interface <interface.rst>`_: ports, links, packets, records, reset timing, BIST and the outcome
  where requests meet
- `Alchiba-FDE reference model <model.rst>`_: the bit-exact model, the cascade format and the throughput model
- `Alchiba-FDE protocol models <protocol_models.rst>`_: the Murphi models of the credit links and the bank
  arbiter
- `Alchiba-FDE verification <verification.rst>`_: the testbench and its runs, the models and the results so far
- `Alchiba-FDE design review <design_review.rst>`_: findings, fixes and the runs that cover them
- `Alchiba-FDE integration notes <integration.rst>`_: what the chip provides around the column, and the hand-off
  views
- `Alchiba-FDE pin table <pins_table.rst>`_: every pin with its side, offset and layer (generated from the layout)
- `Alchiba-FDE release history <releases.rst>`_: every release, its commit, build folder and release run
