Second whole sign-off of both levels
====================================

After first sign-off the locked limits gained the outline goals
(``die_area_um2`` at most 8,200 um2 for the lane and 92,000 um2 for the top),
the memory corner run changed the lane's flow constraints
(``runs/memory-corners.rst``), the tone loop's filter-spacing assertion came
back, and the testbench gained the checks that the mutant runs asked for
(``tb/README.rst``). Both levels were rebuilt from their sources with those
changes on this machine, then signed off again, one level at a time, with
``--record``:

.. code-block:: text

   signoff run signoff/bgcal_lane.toml --record -j 10 --out build/signoff/bgcal_lane
   signoff run signoff/bgcal.toml --record -j 10 --out build/signoff/bgcal

The sources of both runs are those of commit ``e11001d``. The lane's run took
16 minutes, the top's 56 minutes, most of it in DRC with other runs beside it.

::

   SIGNOFF PASS bgcal_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgcal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rebuilt top's DEF, GDS and netlist were first built once before the
lane's constraints changed, from the same sources as the last recorded
build, and came out byte for byte the same as that build, so the flow still
repeats exactly at a fixed thread count.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, first (``67600b4``)
     - lane, second
     - top, first (``67600b4``)
     - top, second
   * - setup slack, SS
     - +56.1 ps
     - +49.2 ps
     - +49.2 ps
     - +63.7 ps
   * - hold slack, FF
     - +13.6 ps
     - +13.1 ps
     - +14.5 ps
     - +13.7 ps
   * - ``cclk``, setup at SS / hold at FF
     - no ``cclk``
     - no ``cclk``
     - met, not broken out
     - +716.6 ps / +15.1 ps
   * - die area (goal)
     - 8,128.5 um2 (none)
     - 8,128.5 um2 (at most 8,200)
     - 91,575 um2 (none)
     - 91,575 um2 (at most 92,000)
   * - lane utilization
     - 52.9%
     - 53.2%
     - 
     - 
   * - cell area
     - 2,194.6 um2
     - 2,222.2 um2
     - 4,600.1 um2
     - 4,566.4 um2
   * - power at TT
     - 28.75 mW
     - 28.75 mW
     - 239.1 mW
     - 239.1 mW
   * - IR drop, own limit
     - 0.87% (1%)
     - 0.87% (1%)
     - 1.92% (2%)
     - 1.92% (2%)
   * - coverage, lines / branches
     - 99.5% / 99.3%
     - 99.5% / 99.3%
     - 99.2% / 97.9%
     - 99.2% / 97.9%
   * - mutants caught, general / control
     - 96.7% / 100%
     - 96.7% / 100%
     - 96.7% / 90.0%
     - 96.7% / 90.0%

The lane's setup slack fell by 6.9 ps because its flow now repairs for
memories that are 1.63 times slower than their typical views, and its
repair spends that margin on the accumulator paths. The top's setup slack
rose by 14.5 ps: its tree was built anew against the lane's new timing
views, and its worst path moved. The hold buffers rose from 2.48% to 3.46% of
the lane's cell area, padding the memory inputs for a hold check 1.33 times
longer.

The configuration clock's own paths and the scan shift mode at the top, by
corner (worst slack in ps, from the run's timing reports):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``cclk`` setup
     - ``cclk`` hold
     - ``sclk`` setup
     - ``sclk`` hold
   * - functional
     - SS
     - +716.6
     - +37.0
     - +63.7
     - +41.4
   * - functional
     - TT
     - +916.1
     - +25.7
     - +207.7
     - +26.7
   * - functional
     - FF
     - +1022.8
     - +15.1
     - +276.4
     - +15.5
   * - scan shift
     - SS
     - +5778.7
     - +37.0
     - +6088.3
     - +41.4
   * - scan shift
     - TT
     - +6281.4
     - +25.7
     - +6492.7
     - +26.7
   * - scan shift
     - FF
     - +6558.7
     - +15.1
     - +6712.9
     - +13.7

The project's own checks
------------------------

``make checks CHECK_STAGE=routed`` ran on these layouts with the sign-off
runs' netlists and parasitics. Every part passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS setup and FF hold, both modes
     - worst paths equal to the levels' own; ``sclk`` skew 25.8 ps over
       21,759 registers (SS, functional mode)
   * - memory corners
     - 192 of 192 items, worst scaled setup +96.9 ps, worst scaled hold
       +18.4 ps
   * - coupling
     - lane setup 51.82 to 50.96 ps with the top's wires over ``u_lane4``;
       top unchanged
   * - combined IR drop
     - VDD 2.65%, VSS 2.72%, at most 3%
   * - layout targets
     - SLVT 7.5% and 9.1%, hold buffers 3.46% and 2.70%, channels and
       layers within the specification
   * - scan shift
     - 4 lane chains and 35 block chains shift through
   * - four-state reset
     - no control output unknown after reset, RTL and routed netlists

The DRC deck judged 36 of the lane's 88 windows and 189 of the top's 943,
with no marker of a rule that stock blocks keep. The mutant survivors of both
runs are the default draw's, listed in ``tb/README.rst``.
