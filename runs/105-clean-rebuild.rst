Runs 105 to 113: clean rebuilds and sign-off of both levels
===========================================================

Issue 11 asks for one ``make signoff`` from a clean checkout with an empty build folder, both
levels in SIGNOFF PASS and the project's own scripts passing. Each run below is a fresh clone
of the repository at the named commit, with ``build/`` a link to an empty folder.

Run 105: the rebuild on commit 3598b4e
--------------------------------------

A first start with ``make -j3`` was stopped within a minute: the top's synthesis ran beside
the tile's flow, before the tile's Liberty view existed, and so mapped another netlist (40,580
cells against 40,593 with the view). ``make signoff`` without ``-j`` keeps the order in which
the tile's views come first.

The flow then rebuilt both levels from the empty folder in 21 minutes and gave the figures of
runs 094 and 100 exactly: the tile +12.3 ps setup and +8.0 ps hold, 66,909 cells, 68.9%; the
top +29.4 ps and +5.8 ps, overflow 0, no router violation, 70.8%. Both stamps and results
repeat at the pinned thread counts.

The first ``make signoff`` passed ``--release --record`` to the sign-off runs, and sign-off
refused them together ("CI and releases compare figures with the record; write it in a run of
your own"). The second, with ``--record``, was killed by the machine's out-of-memory handler
six minutes into the tile's sign-off, as was a tile ``--release`` run started beside it, with
the CI trial's flow on the machine as well: a sign-off run at the top holds up to 33 GB of
the machine's 47, and at the tile somewhat less. The third ran alone.

Run 106: the tile's sign-off (SIGNOFF PASS)
-------------------------------------------

SIGNOFF PASS, 27 checks passed, in 18 minutes. Its 27 figures equal run 098's in
runs/signoff.csv (setup +18.2 ps, hold +7.8 ps, 29.89 mW, 58,374 synthesized cells).

Run 107: the top's sign-off (SIGNOFF FAIL on one slew)
------------------------------------------------------

Every check that ended passed but one: ``electrical`` found one pin over the slew limit of
0.32 ns in each mode, ``load_slew17763/A`` at 0.3251 ns at SS, 0.3201 ns at TT and 0.3204 ns
at FF. The checks that passed include DRC, which had not judged this layout before (run 103
did not end), LVS, routing, the drop, gate simulation, power and slack.

The timing group's audits (clocks, constrained, exceptions, sdc) passed after 89 minutes,
and the goals passed (half duplicates 280.91 GB/s). Figures: setup +30.4 ps at SS, hold
+6.2 ps at FF, 26.8 ps of port skew on cfg_clk against its 500, clock skew 53.0 ps, 277.1 mW, drop 1.44%
(10.05 mV), 73,752 placed cells, 1.565 m of wire. Its record of the figures was not
committed, since the layout changed.

The path: ``rebuffer4009`` (BUFx16f) drives ``load_slew17763`` (BUFx16f) 111 um away, which
drives the D pin of ``csr_rdata_q[3][23]``. The ECO's second slew round saw the pin over its
280 ps target on the first round's extracted wires, and, since the driver was already the
largest buffer, put a BUFx12f beside the driver, which leaves the wire as long as it was. The
flow's own final report showed the pin at 325.07 ps, but no gate read that report.

Commit fdfe599 puts such a buffer halfway along the wire, between the driver and the load
pin, in both ECO rounds; the final report now counts the pins over their slew limit, the flow
gate holds that count to zero (a new bad input, ``tests/cases/ci_gate/slew_violation.json``,
fails it), and ``make signoff`` gates both levels' final figures before it signs off.

Run 108: the rebuild on commit fdfe599
--------------------------------------

The clean rebuild took 18 minutes. The tile came out as before. At the top, no pin was over
its slew limit any more, with setup +27.7 ps and hold +5.0 ps routed, no router violation, but
the ECO's incremental global route ended with an overflow of 1 (6 after the first round, whose
41 slew buffers had also moved halfway), and the flow gate stopped ``make signoff`` before
sign-off. Commit a89b4c7 moves only a buffer whose load lies over 50 um from its driver, so
that the first round's buffers for near loads stay beside their drivers as in run 105.

Run 109: the rebuild on commit a89b4c7
--------------------------------------

The clean rebuild took 16 minutes: slew clean again, setup +29.1 ps and hold +5.7 ps, but the
ECO's global route ended at an overflow of 2 (6 after the first round, 13 in run 105 whose
second round closed it), and the gate stopped ``make signoff`` again. The first round had 41
slew pins and the second 7; some of the first round's loads lie over 50 um away.

Run 110: the top's ECO and final stages again, on commit de7a77f
----------------------------------------------------------------

Commit de7a77f moves a buffer halfway only in the second round, so that the first round's
buffers stay where run 105 had them. With too little of the session left for a third clean
rebuild and both sign-offs (about three and a half hours), ``make final-cluster`` redid the
top's ECO rounds and final stage in run 109's build (the stamps of every earlier stage and of
the tile were unchanged; the tile's DEF and views are byte for byte those of run 105): setup
+29.4 ps, hold +5.5 ps, overflow 0, no router violation, no pin over its slew limit, 129,574
cells, 70.8%.

Run 111: the top's sign-off of run 110, with --record
-----------------------------------------------------

``signoff run signoff/gsd_cluster.toml --record`` on run 110, with run 106's tile sign-off
copied into the build (the tile's DEF and views are the same): SIGNOFF FAIL, 29 checks passed
and one failed, ``levels``: "no run of its own has judged this GDS". The tile's GDS in run 109's
build differs from the one that run 106 judged only in the time stamps of the library and of
each cell (1,626 bytes, none of them geometry). Without a judged tile, sign-off counted the
tiles with no power, so this run's power (37.96 mW, the top alone) and drop (VDD 0.99%, VSS
1.37%) leave the tiles' current out, and its record of the figures was not committed.

Every other check passed, in 89 minutes: DRC and LVS clean, no pin over its slew limit, setup
+30.4 ps at SS and hold +6.3 ps at FF, port registers within 20.5 ps at SS, 18.3 ps at TT and
16.9 ps at FF of the mean clock arrival (limit 45.45 ps), the audits of clocks, constraints,
exceptions and the SDC, and the goals (half duplicates 280.91 GB/s).

The project's own analysis on runs 106 and 111 (``make -f scripts/analysis.mk flat-timing
clock-report``, 71 minutes): flat timing met in both modes, func setup +18.2 ps (+44.9 ps
across a tile edge), func hold +6.1 ps (+20.5), shift setup +293.5 ps, shift hold +4.0 ps
(+18.3); insertion 607.6 ps at most and 602.0 ps to the northeast tile, skew across the tiles'
registers 46.6 ps, tile clock pins within 16.6 ps. Its IR table read run 111's drop, which
lacks the tiles' current, and is not used.

Commit df286a8 writes the tile's GDS without time stamps: two GDS files of runs 105 and 109,
each rewritten so, came out byte for byte equal.

Runs 112 and 113: the tile's sign-off of this GDS, and the top's levels, power and drop
---------------------------------------------------------------------------------------

Run 112 is the tile's whole sign-off of run 109's tile GDS, written out of the build's default
folder: SIGNOFF PASS, 28 checks, the record compared and met (17 minutes). With its folder in
place of run 106's, run 113 (``--only levels,power,ir``) found the tile run: levels passes,
the power counts each copy at its run's 29.89 mW (277.11 mW in all), and the drop is VDD 1.07%
(7.49 mV at the band's west end) and VSS 1.44% (10.0 mV in the southwest corner rows), as in
run 102. A run limited to some checks is no sign-off, so the top's verdict stays run 111's.
``scripts/ir_maps.py`` on runs 112 and 113: every copy within 1.21% (``u_tile1`` VDD) at 1.25
times the virus power, the top's own worst 1.79% (VSS), the figures of runs 098 and 102.

The scan flush of both routed netlists (``make scan-flush-tile scan-flush-cluster`` at the
final stage) passed: 4 chains of 4,223 flops in the tile, 36 chains at the top.

What remains for issue 11 is one clean ``make signoff`` at one commit, alone on the machine,
with both verdicts SIGNOFF PASS and ``--record`` (about three and a half hours); for the
release, ``signoff run --release`` of both levels after the record is committed, since
sign-off refuses ``--release`` and ``--record`` in one run.
