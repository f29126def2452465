The base layout timed at 850 MHz
================================

One whole sign-off run of the base layout (RTL of commit ``d6aabe8``, ``NUM_PORTS`` = 896,
built by ``make signoff`` from a clean checkout) read ``constraints/func.sdc`` with the flow's
``CLK_PERIOD_PS`` of 1176.5 ps still in its environment. It therefore timed the routed base at
the 850 MHz revision's period, with the port budgets as shares of that period, from
sign-off's own extraction, 5% derates and the 35 ps setup uncertainty. The configuration now
sets the base's period for the mode (commit ``d625d3f``), and this run was stopped before
its mutant check, but its timing reports stand as a measurement of the base against the
faster clock.

.. list-table:: worst slack at 1176.5 ps, sign-off's ``slack`` reports
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +48.4
     - +40.2
   * - func
     - TT
     - +207.6
     - +23.6
   * - func
     - FF
     - +292.0
     - +12.8
   * - shift
     - SS
     - +4,894.7
     - +40.2

No path violates at 850 MHz, so on this layout the ECO has nothing to repair and the 3%
limit on touched cells is not approached. The worst ``clk`` paths end at the token lanes'
grant context registers (``g_lane[1].u_token.r_grant_context[2]``), at +48.4 ps. This holds for
this layout only: the ECO rounds start from the frozen base and must be timed again there.
The 850 MHz revision has not been built or signed off.
