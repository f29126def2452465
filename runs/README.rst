Runs
====

Every run below went through ``make place`` at the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF), on placed wires estimated from the placement, before the clock tree. The
flow repairs at 1176.5 ps (850 MHz). WNS and TNS are read with the sign-off constraints at
1219.5 ps, over all path groups of ``func``. Hold is read at FF with ideal clocks, so it is not
yet a figure to close. Nothing was routed, so there is no overflow or DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - DRC
     - Placed area (um2)
     - Record
   * - 1
     - stand-in, 43,676 cells
     - placed
     - -142.0
     - -34,490
     - +0.03
     - not run
     - not run
     - 7,136 cells, 30,958 core
     - ``stand_in_floorplan.rst``
   * - 2
     - RTL, 52,071 cells
     - placed
     - +35.7
     - 0
     - +10.1
     - not run
     - not run
     - 7,704 cells, 32,027 core
     - ``first_rtl_placement.rst``
   * - 3
     - RTL, 52,071 cells
     - placed
     - +23.3
     - 0
     - +10.5
     - not run
     - not run
     - 32,027 core
     - ``grid_m7.rst``
   * - 4
     - RTL with shorter eligibility paths, 51,915 cells
     - placed
     - +73.5
     - 0
     - +9.2
     - not run
     - not run
     - 7,819 cells, 31,950 core
     - ``first_rtl_placement.rst``
