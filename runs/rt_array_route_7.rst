rt_array: routed ECO one corner a session
=========================================

Development runs of the top's routed ECO on the detailed route of
runs/rt_array_route_6.rst (its second development build: global route run
2, every hold-stage cell kept through setup repair, routed in 38 min, four
router markers at one spot on the east edge of ``u_tile1``), with the
signed-off tile's views (runs/rt_tile_route_7.rst). Each run used a build
folder of its own under /var/cache and ran ``flow/eco.tcl``,
``flow/route_repair.tcl``, ``flow/finish.tcl`` and ``flow/gds.sh`` by hand,
so that make's stamps of the main build were left alone. The sign-off runs
are ``signoff run signoff/rt_array.toml -D array_build=... -D
tile_build=build/rt_tile``.

Causes taken up
---------------

- The ECO stopped at the top when it read the shift constraints after the
  functional ones in one session (runs/rt_array_route_6.rst).
- The ECO's edits loaded SS, TT and FF in one session. There the timer
  gives the generated ``clk_axi`` the slow corner's latency up to its gate
  at the fast corner too, and the port budgets count from the register
  nearest the mean over all loaded corners. Sign-off loads one corner at a
  time.
- ``s_axi_clk_en`` into ``axi_clk_en_q`` had a negative window at SS
  (setup +14.2 ps, hold -28.0 ps on the route without ECO, read with SS
  alone). Its budget counted from a reference register on the other spine,
  whose clock path shares only the trunk with ``axi_clk_en_q``, so the
  early and late derates on both unshared paths (about 470 ps each) took
  about 42 ps of the window.
- Sign-off's gate-level run stopped in ``test=power_faults`` on a tile RTL
  check during the scan shift (runs/rtl_changes.rst).

Fourth development build: functional and shift edits in two sessions
---------------------------------------------------------------------

``flow/eco.tcl`` with the functional edits in one session and the shift
hold repair in a second, both with SS, TT and FF loaded, 8 threads.

- Functional session: slew repair 84 violations, 64 buffers in 77 nets;
  setup repair from 604 endpoints to +0.003 ps (458 cells resized, 414 of
  them to a faster Vt). Hold repair began from 971 endpoints, worst
  -127.9 ps on ``u_axi_regs.status_q[1]``, a ``clk_axi`` register whose
  misses came from the mixed corners, and ended at -26.8 ps on
  ``axi_clk_en_q`` (TNS -970.4 ps) after 140 cells (RSZ-0064).
- Shift session: 164 endpoints, ended at -15.1 ps on ``axi_clk_en_q`` with
  3 cells resized and no cell added.
- The edited database read with one corner (``/var/cache`` probe, functional
  constraints): with the budgets counted from the reference register, 110
  hold endpoints at FF (worst -18.6 ps on ``entry_data[3729]``, fed from
  ``node_rsp_data``) and 5 at SS; with the ``clk`` budgets counted from
  each corner's mean arrival as a number, the ``clk`` group's hold slack is
  +1.9 ps at FF and +11.3 ps at SS, and ``axi_clk_en_q`` has +14.2 ps of
  hold and +56.4 ps of setup at SS. The AXI outputs on ``clk_axi`` missed
  hold by 275 ps with a number, because the timer gives a port on the
  generated clock that clock's latency up to its gate already, so
  ``clk_axi`` keeps its reference register.
- The route of its 2,163 touched nets stopped twice on DRT-1231 (pins of
  ``u_node_rsp_dist.g_pair[1].data_n_q[324]`` and
  ``u_node_req_arb.u_chain.g_stage[1].u_merge.east_entries[107]``), each
  pin's net going on the drop list. The run was stopped during its third
  route once the fifth build had shown the sessions below.

Fifth development build: one corner and one mode a session
-----------------------------------------------------------

``flow/eco.tcl`` as committed in 52b65a7, but before the hold and shift
sessions were folded into one procedure (the shift sessions then kept no
setup margin; shift setup has 10 ns), 4 threads for the edits and 10 for
the route. Each session reads the routed database's SPEF; the edits' own
nets run on the timer's wire-load estimate.

.. list-table::
   :header-rows: 1

   * - Session
     - Found
     - Repair
     - Ends at
   * - SS, functional
     - 83 slew, 122 setup and 35 hold endpoints
     - 63 buffers in 76 nets, 159 cells resized, 11 hold cells
     - setup +0.004 ps, hold +4.1 ps
   * - FF, functional
     - 117 hold endpoints (worst -20.1 ps, ``entry_data[333]``)
     - 87 hold cells
     - hold +4.0 ps, setup +95.9 ps
   * - FF, shift
     - none
     -
     - hold +4.0 ps
   * - SS, shift
     - none
     -
     - hold +11.3 ps
   * - TT, functional
     - one clock leaf at 65.3 ps of clock-pin slew
     - leaf split, 4 of 8 sinks to the copy
     - setup +80.4 ps, hold +13.0 ps

Legalization moved 307 cells by 3.1 um at most, and 678 nets were touched.
The route stopped once more on DRT-1231
(``u_node_rsp_dist.g_pair[1].data_n_q[40]/SI``, after 831 s) and then
ended with no violation and no antenna violation (847 s); the route repair
had no marker to take up. Finish 78 s, GDS 15 s.

Its sign-off run (``--record``, 10 jobs) found 86 nets open (routing, LVS)
and 87 without parasitics: nets of the new cells that the detailed router
had left without wires, because they had no guide. The place session
started the incremental global route itself, after the edits, which now
come from earlier sessions, so the global router saw only the nets of the
cells that legalization moved. The ECO's route and the route repair now
stop on any net left without wires (seen stopping on this database's 86
nets and passing on the second build's route). The run also found the
netlist unreadable for the gate-level, equivalence, RTL, structure,
crossing, size, power and IR groups: the clock-leaf copy and its net were
both named ``clock_split_0``, and Yosys refuses a cell named like a wire.
The copy's net is now ``clock_split_net_N``, at an index no earlier ECO
used. DRC (3 of 3), clocks (the one clock pin over the TT limit is
relieved), SDC (32 of 32, with the budgets counted from the mean as a
number), exceptions, constrained, corners, coverage, bench and mutants
passed; levels failed because the tile's recorded sign-off run predates
the RTL change of runs/rtl_changes.rst, and the tile's sign-off was run
again. Slack on the database with the open nets: setup -6.3 ps at SS on 12
endpoints (``u_leaf_arb...array_reset`` to
``u_node_req_arb...u_east_queue.read_lap_q``), scan outputs -31.1 ps on 20,
hold -3.9 ps at FF on 2 (``node_rsp_data[333]`` to ``entry_data[845]``);
slew over 320 ps at SS on 5 pins (worst 420 ps on
``u_result_arb...out_data_n_q[7]/D``).

Flat timing on this database (``make flat-timing``, 3 jobs): func setup
-13.2 ps at SS (-83.7 ps before the ECO), hold -2.5 ps at FF (-25.9 ps),
shift met at both corners (hold +35.0 ps at SS, +5.5 ps at FF); the
tile-boundary comparison still fails (worst -91.1 ps on setup into
``u_tile1/hit_ret_data``). The hierarchical run's worst path into
``u_tile1/hit_ret_data[41]`` arrives with 218.5 ps of slew at SS, straight
from the QN of ``u_hit_route.g_pair[0].data_n_q[41]``, while the tile's
views carry scalar setup and hold arcs taken at an ideal input transition.
A view of the SS corner written with 40 ps on every input moved the arcs of
``root_addr[0]`` and ``node_rsp_slot[0]`` by 12 to 14 ps (setup up, hold
down), so the views' input transition explains a part of the gap; it was
not taken further.

Sixth development build: a second ECO
--------------------------------------

The same ECO on the fifth build's ECO database, 6 threads. SS: 21 slew
violations (2 buffers in 20 nets), setup from 32 endpoints to +0.055 ps
(28 cells resized), hold 4 endpoints to +4.05 ps (3 cells); FF, shift and
TT sessions found nothing more. 166 nets were touched, the 86 open ones
among them. The place session marked each touched net for the incremental
global route by taking a pin off and putting it back; that did not help,
and 88 nets were again left without wires, which the new check stopped on
after the route (1,422 s in all). The place session now runs a whole
global route after legalization, which guides every net, and the place and
route steps ran again on the same edits.

Place and route ran again on the sixth build's edits (10 threads), after
the copy's net from the fifth build was renamed ``clock_split_net_0`` in
the edited database: 167 touched nets, a whole global route, and a route
with no violation and no net left without wires in 790 s. Finish 87 s, GDS
16 s. Its sign-off run (8 jobs, ``--record``) was killed by the kernel for
memory after 670 s, because ``make flat-timing`` and ``make
power-figures`` ran beside it (48 GB in all); the groups that had ended:
parasitics, placement, structure, crossings, design, grid, macros,
corners, power, bench and coverage passed; size and equivalence could not
run (the build folder held no ``synth.v``); slack: setup -3.4 ps at SS on 2
endpoints and the scan outputs -56.3 ps on 10; slew over 320 ps on 3 pins
at SS and 14 at FF, the worst still the 420 ps load of ``net23276``; the
routing rule check was killed. Flat timing on it: func setup -40.4 ps at
SS (a tile-crossing path), hold met at SS (+11.8 ps) and FF (+3.1 ps),
shift met; idle power 15.7% of full load at TT (3.688 of 23.463 mW, 2.230
mW of it the clock tree).

The scan output misses came from port buffers that the ECOs' repairs had
put far from their tile pins: the repairs timed the nets they changed with
no wire at all, so ``u_tile0/scan_out[19]`` drove 22.3 fF and its arc in
the tile's view grew to 556 ps. Each ECO session now builds the placement
estimate first and reads the SPEF over it; on the sixth build's route the
SPEF-annotated slack did not move by it (-31.1 ps at SS with and without),
and a repair on the final database with it brought that scan output from
-56.3 ps to +39.2 ps. The 420 ps load is out of reach of repair_design,
which judges a net by its own wire estimate, so each session's functional
part now buffers halfway every cell input pin over 300 ps on the extracted
wires (``mend_slew``), and the setup repair at SS keeps 5 ps of margin for
the ECO route's own wires.

Seventh development build: a third ECO
--------------------------------------

The ECO with ``mend_slew`` and the 5 ps setup margin, on the sixth build's
ECO database. The SS session buffered 7 nets whose inputs were over 300 ps
on the extracted wires and ended setup at +5.0 ps in the session; the
route of the touched nets ended with no violation and no net without wires
in about 13 minutes. Finish and GDS ran. Its sign-off run (``--record``)
was stopped before every group had ended; of the groups that ended, lock,
placement, size, structure, crossings, design, grid, macros, bench,
parasitics and corners passed, and two failed:

- electrical: 10 pins over 320 ps at SS, the worst 812 ps at
  ``u_iso_tile4.g_clamp[177].u_and/B``. The setup repair of this ECO had
  removed 20 buffers, two of them ahead of those isolation clamps.
- slack: setup -1.5 ps at SS on 1 endpoint (``node_clear_valid`` to
  ``bus_data_q[357]``), and the output ``ray_in_ready`` with six more
  outputs at -18.7 ps.

The setup repair now keeps every buffer (``-skip_buffer_removal``). An
eighth build, a fourth ECO on this database with that change, was started
and stopped with the machine before it ended; no figure of it exists, and
the development builds were lost with the machine.
