Runs for the last surviving mutants, and the whole sign-off on that bench
=========================================================================

Of the mutants that survived the six draws of the mutant check (default,
``--seed 1`` and ``--seed 2`` at both levels, ``tb/README.rst``), five had
neither a run that kills them nor an argument that no run can:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - why no run killed it
   * - lane, seed 1
     - 107
     - bit 12 of ``grants_taken + 1`` stuck at 0
     - no run gave one lane 4,096 grants
   * - lane, seed 1
     - 20
     - ``grants_dropped[30]`` stuck at 0 at its incrementer
     - no run drops 2^30 grants
   * - top, seed 1
     - 98
     - ``strobe_q[2] & v2_q`` inverted in the tone loop's ``vote_update``
     - the runs judged the polarity vote by its outcome only
   * - top, seed 2
     - 97
     - ``bus_idle`` stuck at 1 in the register bus
     - with ``sclk`` at 1 ns no new request reaches the crossing while a
       cut lane access is still in flight
   * - top, seed 2
     - 103
     - ``count_q[6]`` stuck at 0 in the ingress slot counter
     - no run used an ``UPD_PERIOD`` of 65 or more

Bench changes
-------------

Commit ``3662b6a`` added two runs and extended a third, without changing any
earlier check:

* ``vote`` (in the entry ``+test=tone,vote``): lane 0 at a constant -1,600
  against an oscillator held at ``x1`` = 52,000 (frequency word +1.0, all four
  gains off), so that every vote disagrees. The polarity bit must read 0 in
  every answer before 63 slot periods after the run write started and 1 in a
  read that starts 64 periods after it was answered, at ``UPD_PERIOD`` 4 and
  200. On the design the bit was first seen set 303 edges after the write
  started at ``UPD_PERIOD`` 4 (window 252 to about 300) and 12,652 edges at
  200 (window 12,600 to about 12,850).
* ``counters`` (in ``+test=table,counters``): a locked tone at
  ``UPD_PERIOD`` 4 with the window open for 4,128 grants a lane. On the
  design every lane took 4,133 grants, dropped none and applied 4,132 or
  4,133 updates; ``SLOTS_GRANTED`` read 33,064 and ``SIGNS_SENT`` 33,060.
* ``crst_stale``: 90 more rounds with ``sclk`` at 2 ns, 26 at 0 to 12
  ``cclk`` cycles after the lane 3 access and 64 at 3 to 6 cycles after it
  at 16 phases of its update.

Each was run on the mutated netlists of the mutant check (the command's own
``mutated.v``, built again with the new bench and run with
``+signoff_mutant=N``):

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result
   * - top seed 1, 98
     - ``tone,vote``
     - ``BENCH FAIL``: polarity set 128 edges after the run write at
       ``UPD_PERIOD`` 4 and 102 edges at 200
   * - top seed 2, 103
     - ``tone,vote``
     - ``BENCH FAIL``: polarity set 4,577 edges after the run write at
       ``UPD_PERIOD`` 200
   * - lane seed 1, 107
     - ``table,counters``
     - ``BENCH FAIL``: every lane read 37 grants taken after 4,133
   * - lane seed 1, 20
     - ``table,counters``
     - ``BENCH PASS``: not reached, as expected
   * - top seed 2, 97
     - ``crst_stale``, seeds 1 to 4
     - ``BENCH FAIL`` with 4, 3, 5 and 6 errors: lane 5 reads answered with
       lane 3's word, and a lane 5 write lost
   * - none (``+signoff_mutant=9999``)
     - the same runs, and ``crst_stale`` at seeds 1 to 4
     - ``BENCH PASS``

With ``sclk`` at 4 ns in place of 2 ns the design itself failed
``crst_stale``: the lane 5 request reaches the sample side while that side
is still in its reset, and is answered with status 3, which the run does not
expect. That speed is not used.

The lists ``table,counters`` and ``tone,vote`` printed the same lines as their
runs alone in Verilator, but for the ``FIGURE latency_cycles`` line that only
a simulation's first run prints. The 12 simulations pass in the four-state
simulator too (``make -f tools/bench.mk bench-sim``, 30 s).

Mutant checks on the new bench
------------------------------

.. code-block:: text

   signoff run signoff/bgcal_lane.toml --only mutants --seed 1 -j 4 --out build/mutants/s4_lane_seed1
   signoff run signoff/bgcal.toml --only mutants --seed 1 -j 6 --out build/mutants/s4_top_seed1
   signoff run signoff/bgcal.toml --only mutants --seed 2 -j 6 --out build/mutants/s4_top_seed2

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
     - caught by the new runs
   * - lane, seed 1
     - 26 of 30
     - 19 of 20
     - 17, 20, 28, 29, 92
     - 107 by ``table,counters``
   * - top, seed 1
     - 28 of 30
     - 20 of 20
     - 12, 24
     - 98 by ``tone,vote``
   * - top, seed 2
     - 30 of 30
     - 20 of 20
     - none
     - 97 by ``crst,crst_ready,crst_stale``, 103 by ``tone,vote``

The remaining survivors are those with an argument in ``tb/README.rst``
(A to F, and I for mutant 20). The lane's second draw, which had no survivor
on the bench before, was not run again.

Whole sign-off on the new bench
-------------------------------

The bench check of the first sign-off's configurations passed at both levels
(``signoff run signoff/NAME.toml --only lock,design,bench``): the top's 12
simulations took 30.6 s together, the lane's 22.0 s, against the 40 s
allowed. Then the ECO'd layouts, unchanged since ``041c70a``, were signed off
again, one level at a time, with ``--record``:

.. code-block:: text

   signoff run signoff/bgcal_lane_eco.toml --record -j 14 --out build/signoff/bgcal_lane_eco
   signoff run signoff/bgcal_eco.toml --record -j 14 --out build/signoff/bgcal_eco

::

   SIGNOFF PASS bgcal_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgcal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's run took 20 minutes. Its figures equal those of the release run,
``runs/signoff.csv`` did not change, and its default mutant draw gave 29 of
30 and 20 of 20 with mutant 10 (argument A) the one survivor. Coverage stayed
at 99.46% of lines and 99.27% of branches. Its gate-level check ran the new
entries on both netlists from four starts each and passed in 987 s of the
run.

The top's run took 46 minutes, DRC most of it (2,475 s of the run). Its
figures equal those of the release run (setup +60.0 ps at SS, hold +14.5 ps
at FF, 239.6 mW), and ``runs/signoff.csv`` did not change. Its default mutant
draw gave 29 of 30 and 18 of 20, with mutants 13, 98 and 104 (arguments D, E
and D) surviving, as before. Coverage rose from 1,183 to 1,185 of 1,192 lines
(99.41%) and from 461 to 462 of 471 branches (98.09%). Its gate-level check
passed in 948 s of the run. The sources of both runs are those of commit
``7d65be6``; the layouts are those of the release.

The first sign-off's configurations, on the start layouts of the ECO, were
then run whole again on the same sources, without ``--record``, so that their
figures were compared with ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/bgcal_lane.toml -j 10 --out build/signoff/bgcal_lane
   signoff run signoff/bgcal.toml -j 14 --out build/signoff/bgcal

::

   SIGNOFF PASS bgcal_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bgcal: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their record checks passed (20 of 20 and 23 of 23 items: every recorded
figure measured again, each within 2% of its recorded value): setup +49.2 and +63.7 ps, hold
+13.1 and +13.7 ps, as in ``runs/second-signoff.rst``. The released design
therefore still signs off both ways on the present bench.

``bash .ci/run`` passed from a clean clone of commit ``ba7cb5d`` in about
20 minutes, with the lane's whole run beside it.
