Lane routing at the memories' pins
==================================

The first detailed route of the lane (``flow/14_detail_route.tcl``) stopped
after six rounds with 438 markers: 242 metal spacing, 98 end-of-line
spacing, 50 corner spacing and 47 end-of-line keep-out markers on M4 and one
cut spacing marker on V5. All lay along the pin edge of
``u_coef_bank0.u_macro``, the mirrored coefficient bank in the west column,
as this one from the router's report::

   violation type: Corner Spacing
           srcs: net:_02460_ net:VDD
           bbox = (8.8620, 30.0720) - (8.8690, 30.0960) on Layer M4

The memory's pins are 24 nm M4 squares at its edge, and its own M4 supply
stripes end 24 nm inside them, in a strip that its obstruction leaves open.
An M5 track ran over each west pin, and the router dropped a via there whose
M4 landing reached the stripe ends. The east bank, upright, had its M5 track
outside the pins and routed clean.

The memories were then moved by a few nanometres, so that each pin edge
stands a set gap from the nearest M5 track outside it
(``memory_pin_track_gap``). A routing blockage over the open strip was also
tried, and was worse.

.. list-table::
   :header-rows: 1

   * - west gap
     - east gap
     - markers
   * - none (site grid, 0.54 um)
     - none (site grid)
     - 438
   * - 30 nm
     - 30 nm
     - 154, still at the west bank
   * - 30 nm, M4 blockage in the strip
     - 30 nm, M4 blockage
     - 1,059, shorts with the blockage
   * - 10 nm
     - 10 nm
     - 3, now at the east bank
   * - 10 nm
     - 30 nm
     - 0

The last is kept. The router reaches every pin from outside the memory, and
the route takes 3 s in place of 18 s. Sign-off found no routing marker.
