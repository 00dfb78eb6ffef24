Lane hold on the routed wires
=============================

After the first clean detailed route (die 77.544 x 108.00 um) the stage
report showed hold misses at both corners and 90 ps more setup slack than on
the global routes::

   setup SS worst     89.2 ps  total        0.0 ps
   hold  SS worst     -3.3 ps  total     -120.0 ps
   hold  FF worst     -4.8 ps  total     -193.1 ps

All failing ends were input ports into registers behind the register bus's
clock gate, such as ``reg_wdata[12]`` to ``reg_wdata_q[12]``. Two faults of
the flow lay behind the figures.

- The routed wires never reached the timer: the extraction kept its result
  to itself, so the report timed zero wire load. Timed on the same layout
  with no parasitics at all, the figures were the same to the last digit.
- The port budgets count from the register whose clock arrives nearest the
  mean, and the constraints were read before any parasitics, so that
  register was picked on ideal wires.

The flow now writes the extracted wires to a SPEF file and reads it back
(``time_extracted_wires`` in ``flow/open.tcl``), and reads the constraints
again after every estimate or extraction. A repair stage on the routed wires
(``flow/15_eco.tcl``) pads hold to 8 ps, routes the changed nets and counts
the markers again.

.. list-table::
   :header-rows: 1

   * - report
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - hold buffers
   * - routed, wires not timed
     - +89.2
     - -3.3
     - -4.8
     - 550
   * - routed, extracted wires timed
     - +32.9
     - +33.3
     - +12.1
     - 585
   * - after the repair stage
     - +32.9
     - +42.8
     - +15.3
     - 688

The second row also reflects two changes made between the runs: the global
route's hold margin, tried at 20 ps and set back to 10 ps, and the tree stage
reading the constraints after its estimate.
