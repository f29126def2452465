Sign-off of revision B and release 1.2
======================================

Release 1.2 ships revision B, the link disable, in three grades: 820 MHz, and 850 and
900 MHz made by timing ECOs. Revision B is a functional ECO on the routed base of release
1.1 (``runs/revb_round1.rst``), and its grades' rounds are recorded in
``runs/revb_grades.rst``. ``make signoff`` built and signed off the three grades from a clean
checkout, at the third attempt (runs 17 to 19), and the release runs repeated the command on
the three configurations with the release bars (run 20).

Runs 17 and 18
--------------

Run 17, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``88be3c9``, rebuilt
the base, held its DEF to release 1.1's hash and revision B's points to its list, and gave
SIGNOFF PASS for the 820 MHz grade. The 850 MHz grade failed ``grid``: 137,244 supply pins of
fillers were on no net. Its round takes the fill out and places it again, and ties the new
fillers by the database's global connection rules, but revision B's database had been read
back from its spliced DEF, which carries no such rules. The rounds now add the supply's rules
to the database that they read from a DEF (``eco/round_finish.tcl``, commit ``57b8388``).

Run 18, on a clean checkout of ``57b8388``, passed the 820 MHz grade again. At 850 MHz
sign-off's ``frozen`` check refused the grade's DEF as the final layout itself: the round
made no edit, and its DEF, written from the database, was byte for byte revision B's. The
splice now heads the DEF that it writes with a line that says so (commit ``4775f76``), so the
two differ in that line alone, as release 1.1's base and 850 MHz DEFs did in their first
line. Both runs were stopped at their failure.

Run 19: make signoff from a clean checkout
------------------------------------------

@RUN19_TEXT@

Run 20: release
---------------

@RUN20_TEXT@

What was not checked
--------------------

- The DRC deck ran on 69 of the die's 345 windows in each run; the other windows were not
  checked. Markers in 13 rules that stock blocks break too were not judged.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's metal and vias to
  the cells' pins and ports instead.
- The SRAMs have a typical Liberty view only, so their paths' timing, the power and the
  static drop are estimates.
- ``make test-bench-masks`` ran on the working tree at ``57b8388``, not in these runs.
