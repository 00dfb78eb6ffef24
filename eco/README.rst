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

Releases 1.2 and 2.1 hold the configuration port's handshake outputs low
while the parser's synchronized reset is asserted. The patches in
``release_1_2/`` apply after release 1.1's for release 1.2, and after release
1.1's and ``g12/``'s for release 2.1:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``cfg_in_ready`` and ``cfg_out_valid`` ANDed with the parser's
       synchronized ``crst_n``
   * - ``tb.patch``
     - the run ``crst_pulse``, and ``crst_ready`` counting a word on the third
       ``cclk`` edge after ``crst_n`` falls as after the reset
   * - ``designs.patch``
     - ``crst_pulse`` in the top's bench entry of the ``crst_n`` runs

``make release-1.2-sources`` and ``make release-2.1-sources`` make the copies
in ``build/release_1_2/src`` and ``build/release_2_1/src`` (``mend.mk``).
