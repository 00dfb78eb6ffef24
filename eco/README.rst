Kit-update patches
==================

This folder holds the RTL and test changes that an ECO needs, as patches that
the build applies to a copy of the frozen sources. The kit update needs none:
it changes cells and wires only, so the frozen RTL, testbench and flow build
the start databases unchanged, and the scripted stages in ``flow/eco/`` take
the update on those databases. ``make eco`` runs them, and the ECO's sign-off
reads the frozen RTL and bench through ``signoff/bgcal_lane_eco.toml`` and
``signoff/bgcal_eco.toml``.
