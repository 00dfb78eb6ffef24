ECO patches
===========

This folder holds the RTL and test changes that an ECO needs, as patches that
the build applies to a copy of the frozen sources.

The kit update needs none. It changes cells and wires only, so the frozen RTL,
testbench and flow build the start databases unchanged, and the scripted
stages in ``flow/eco/`` take the update on those databases. ``make eco`` runs
them.

Release 1.1 (clip handling) is a functional change, taken on the kit update's
layouts. Its patches are in ``release_1_1/`` and apply with ``patch -p1`` from
the repository root, in name order:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - the lane's output maps -8192 to -8191, ``LANE_STATUS`` bit 2
       ``CLIPPED`` (write one to clear), and ``ID`` 0x4243_0002

``make release-1.1-sources`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/``,
``sim/`` and ``designs/`` into ``build/release_1_1/src``, applies every patch
there, and points the copy's design files and file lists at the copy
(``scripts/release_copy.py``). The sources in the repository stay at release
1.0, so the build still makes release 1.0 from them.
