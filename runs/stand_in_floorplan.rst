Floorplan on a stand-in netlist
===============================

Before the RTL was complete, the floorplan, the pins and the grid were built on a throw-away
netlist with the real ports, the twelve SRAMs at their real instance paths and about 6,000
um2 of filler logic (43,676 cells). The netlist was not kept.

What it decided
---------------

* ``initialize_floorplan -utilization 54`` with the scan flops already swapped in gives a core
  of 222.6 x 139.1 um, and the lane tiles and the descriptor row then leave a gap of 25.6 um
  between them in the south, wide enough for tapped rows. The SRAM placement script stops the
  build if that gap falls under 14 um.
* ``place_macro`` moves an SRAM onto the M4 pin tracks (0.048 um). A north tile placed at
  ``core top - 42 um`` was snapped 6 nm above the core, and the placed checks reported
  ``SRAM g_lane[0].u_token.u_sram.u_macro lies outside the core``. The north tiles now start
  on a track below that point.
* With a 2 um halo on the SRAM grid, the M5 straps stopped 2 um short of the SRAMs and the
  rails just outside them had no via up (``PDN-0257 Rails beside macro ... have no via up``).
  The halo is now 0.5 um.
* The pin regions were first given unformatted numbers (``left:45.024000000000001-...``),
  which ``set_io_pin_constraint`` refuses (``ODB-0261``); they are now printed to 0.01 um.
* The resets reached only their synchronizers through a ``set_max_delay`` with no input delay,
  and ``check_setup`` listed ``u_rst_sync.s1/D`` and ``u_prst_sync.s1/D`` as unconstrained.
  The reset pins now carry a zero input delay on their own clock under the same bound.
