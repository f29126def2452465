900 MHz ECO, round 1
=====================

Round 1 (``eco/eco900_round1.tcl``) ran on make's copy of the routed base, the database that
``make`` builds from the frozen netlist of commit ``0fcc853``. It read the parasitics that
the open extractor takes from the base's DEF, which equal sign-off's own on every one of the
59,617 nets, and ``constraints/func.sdc`` at 1,111.1 ps with ``scan_en`` held low. It timed
every ``clk`` path for setup and hold at SS and FF, repaired, and then timed the round's
result again on parasitics extracted from its own DEF (``eco/round_after.tcl``). Repair could
swap Vt, resize cells and add data-path buffers; the clock nets, their cells, every flop and
the SRAMs were held as they are.

Paths read
----------

Sign-off's ``slack`` check on the base at 1,111.1 ps read -10.0 ps at SS, with 17 endpoints
failing by 137 ps in all. The round's own timing of the same layout read -10.5 ps and the
same 17 endpoints. Every one of them is a bit of ``c_word`` in the lane 1 token pipeline,
and every one starts at ``d_forward``, the register that selects the forwarded write-back
word over the token memory's read data. The worst path spends 271 ps in the five buffers and
inverters that spread ``d_forward`` to the 40 bits of the word, and 676 ps in the 17 gates of
the bucket update behind the select, with 40 ps of wire. Logic depth and the select's fan-out
limit it, not wire or skew.

The round also grouped every endpoint within 60 ps of failing by unit. The other three token
pipelines come next (lanes 0 and 3 at +1.6 ps, lane 2 at +26.3 ps), then four endpoints of
the scheduler, ``u_sched``, at +1.7 ps. Those four are the ``link_ok`` registers of the link
credit mask, fed from the credit counters (``u_credit.returned``). The scheduler loop itself,
the group and port picks over each group of 64 ports and their pointer update, which the
specification names as the risk, keeps 68 ps or more on every ``port_pointer`` register. The
eligibility vectors (+23.8 ps), the grant buffers (+31.2 ps), the rate control (+33.2 ps) and
the list pipelines (+33.9 ps) follow.

.. code-block:: text

   before unit g_lane[1].u_token        worst   -10.5 ps, 45 endpoints within 60 ps
   before unit g_lane[0].u_token        worst     1.6 ps, 46 endpoints within 60 ps
   before unit g_lane[3].u_token        worst     1.6 ps, 41 endpoints within 60 ps
   before unit u_sched                  worst     1.7 ps, 4 endpoints within 60 ps
   before unit u_elig                   worst    23.8 ps, 3 endpoints within 60 ps
   before unit g_lane[2].u_token        worst    26.3 ps, 56 endpoints within 60 ps

Edits
-----

A Vt swap keeps a cell's footprint and pins, so its wires stay as they are. The round
therefore tried swaps alone first, aiming at 5 ps of setup slack, and would have resized
cells or added buffers only where swaps fell short. Swaps were enough:

.. code-block:: text

   clk period 1111.1 ps, setup margin 5.0 ps
   before setup SS  worst   -10.5 ps, 17 failing endpoints
   before setup FF  worst   256.7 ps, 0 failing endpoints
   before hold FF   worst    10.6 ps, 0 failing endpoints
   before hold SS   worst    28.4 ps, 0 failing endpoints
   after  setup SS  worst     6.1 ps, 0 failing endpoints
   after  setup FF  worst   256.7 ps, 0 failing endpoints
   after  hold FF   worst    10.6 ps, 0 failing endpoints
   after  hold SS   worst    28.4 ps, 0 failing endpoints
   edits 10: 0 buffers added, 0 cells resized, 10 Vt swaps, 0 cells removed, 0 start cells moved, 0 nets to route
   SLVT 5 of 58393 cells (0.01%)

Five cells went from LVT to SLVT and five from RVT to LVT. Six of them lie in the lane 3
token pipeline, the buffers and inverters that spread ``d_forward`` and two gates of the
bucket update, one in lane 1's ``d_forward`` tree and two in lane 0's. The last is an
inverter on the path from the credit counters to the scheduler's link mask,
``u_sched.link_ok``, which the repair raised to its 5 ps margin. No hold path lost slack at
either corner, so no hold buffer was needed, and nothing was placed or routed again. The DEF
differs from the base's in the ten cells' masters and nothing else.

After the round the link credit mask in the scheduler is the nearest to failing, then the
lane 1 token pipeline:

.. code-block:: text

   after  unit u_sched                  worst     6.1 ps, 4 endpoints within 60 ps
   after  unit g_lane[1].u_token        worst     7.3 ps, 45 endpoints within 60 ps
   after  unit g_lane[0].u_token        worst    14.7 ps, 46 endpoints within 60 ps
   after  unit u_elig                   worst    23.8 ps, 3 endpoints within 60 ps
   after  unit g_lane[2].u_token        worst    26.3 ps, 56 endpoints within 60 ps

Touched cells over all rounds: 10 of 58,393 standard cells (0.02%), against 3%.

Routing
-------

The 900 MHz rounds route only the nets of new, resized and moved cells: the round writes its
patched DEF and the list of those nets, the router routes them in a scratch session in which
every other net is held as special wiring of exactly its old shapes
(``eco/route_touched.tcl``), and ``scripts/splice_def.py`` puts their wiring into the patched
DEF. Round 1 touched no net, so that path did not run for the revision, and sign-off's
``frozen`` check counts 0 rerouted nets.

The path runs in the ECO routing trial (``make signoff-eco-trial``), on another copy of the
base: ten resized cells and three new buffers on data nets, chosen by sorted name. It
touched 46 nets, routed them in 10 s with no violation left, and sign-off's ``frozen`` check
on the spliced layout counted 45 rerouted nets (the 46th was routed along its old path), 4
resized cells moved by legalization, and no change in logic, clock tree, pins or outline.
No net that the trial did not touch was rewired, and no clock net. A plain incremental route
of the same edits rewired 2 untouched nets; the scratch rounds of the 850 MHz revision, with
the round's earlier routing, had rewired 14,854 for 13 edits.

A new cell whose pin lies under other nets' M2 wires cannot be reached while those nets are
held, and the router then stops (DRT-0073). The trial places its new buffers on sites clear
of such wires, and since commit ``908554b`` the rounds do the same with the buffers that
repair adds (``eco/round_edits.tcl``). Round 1 added none, so the step has run only in the
trial. A resized cell that legalization moves under such a wire would still stop the route.

Not checked by the round
------------------------

The round times ``func`` at SS and FF only, not TT, and not the ``shift`` mode; sign-off
times all of them. Its hold figures at FF read 1 ps better than sign-off's (10.6 against
9.6 ps).
