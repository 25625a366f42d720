Runs 114 to 118: the clean make signoff, the release runs and the hand-off
=========================================================================

Issue 11 asks for one ``make signoff`` from a clean checkout with an empty build folder, with
both levels in SIGNOFF PASS and the project's own scripts passing; issue 12 asks for release
1.0, ``signoff run --release`` at both levels and ``make handoff`` from a clean checkout. Every
run below is in one fresh clone of the repository with ``build/`` a link to an empty folder
(``/var/cache/gsd/build-rel4`` on this machine), alone on the machine.

Run 114: the clean rebuild of commit 59f3124
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` started at 20:55. The flow rebuilt both levels in
20 minutes and gave the layouts of runs 105 (tile) and 110 (top) again: the tile +12.3 ps
setup and +8.0 ps hold, 66,909 cells, 68.9%; the top +29.4 ps and +5.5 ps, overflow 0, no
router violation and no pin over its slew limit, 70.8%. The flow gate passed on both levels.

Run 115: the tile's sign-off, with --record (SIGNOFF PASS)
----------------------------------------------------------

SIGNOFF PASS, 27 checks passed, in about 16 minutes: setup +18.2 ps at SS, hold +7.8 ps at
FF, 29.89 mW at the virus load, drop 0.213% on VDD and 0.216% on VSS, 58,374 synthesized
cells, the die-area goal at 16,656 µm². Its 27 figures equal runs 106 and 112. The machine
held up to 31.6 GB during this run.

Run 116: the top's sign-off, with --record (SIGNOFF PASS)
---------------------------------------------------------

SIGNOFF PASS, 30 checks passed, in 90 minutes, with ``levels`` passing on run 115's judgement
of the very tile GDS: setup +30.4 ps at SS, hold +6.3 ps at FF; port registers within 20.5 ps
(SS), 18.3 ps (TT) and 16.9 ps (FF) of the mean clock arrival (limit 45.45 ps); no pin over
its slew limit (worst 0.2799 ns at SS against 0.32); DRC and LVS clean; 277.11 mW with the
tiles; drop VDD 1.069% (7.49 mV, the band's west end) and VSS 1.435% (10.0 mV, the southwest
corner rows); the goals at 281.42 GB/s (workload), 280.91 GB/s (half duplicates) and
185,178 µm². Its figures went into runs/signoff.csv (commit df8a63e) and replace run 087's.

The analysis after it: the first make signoff's end
---------------------------------------------------

``make signoff`` then ran the flat timing of both levels, whose four sessions (func and shift,
SS and FF) ran side by side. At full size each holds about 12.5 GB, and the machine's
out-of-memory handler killed the func FF session one minute in (status 137). The target
failed as it must, and so did ``make signoff``, after 127 minutes. The other three sessions
passed: func setup at SS +18.2 ps (+44.9 ps across a tile edge), shift setup +293.5 ps, shift
hold +4.0 ps (+18.3 ps).

Commit 0b90c64 runs the two modes of one corner side by side and the corners one after the
other (25 GB at most). The rest of ``make signoff``, the flat timing, the clock report, the IR
maps and the scan flush, then ran in the same build on that commit: it passed in 38 minutes.

- Flat timing of both levels on the netlists and parasitics of runs 115 and 116: func setup
  at SS +18.2 ps (+44.9 ps across a tile edge), func hold at FF +6.1 ps (+20.5 ps), shift
  setup +293.5 ps, shift hold +4.0 ps (+18.3 ps); each pair of sessions took about 18 minutes
  and held 25 GB.
- Clock report at SS: insertion 607.6 ps at most (limit 650), 602.0 ps to the northeast tile,
  skew across the tiles' registers 46.6 ps (limit 120), the tiles' means within 16.7 ps and
  their clock pins within 16.6 ps.
- IR table at 1.25 times the virus power: every copy within 1.208% (``u_tile1`` VDD), the
  top's own cells 1.337% on VDD and 1.794% on VSS, against 3%; the same as runs 112 and 113.
  The top's maps in doc/img are redrawn from run 116.
- Scan flush of the routed netlists: the tile's 4 chains and the cluster's 36 shift through
  with no mismatch.

The SLVT share of the routed top, which ``make signoff`` did not count until commit f8d46dd,
is 15.2% (own script on run 114's final DEF).

Sign-off's summary of run 116 (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    8 of 8 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  macros       7 of 7 items passed, 269 s
    PASS  electrical   13 of 13 items passed, 297 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  slack        45 of 45 items passed, 307 s
    PASS  corners      11 of 11 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 324 s
    PASS  power        4 of 4 items passed, 533 s
    PASS  rtl          7 of 7 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 689 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  lvs          7 of 7 items passed, 954 s
    PASS  routing      6 of 6 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  clocks       16 of 16 items passed, 4798 s
    PASS  constrained  19 of 19 items passed, 4798 s
    PASS  exceptions   3 of 3 items passed, 4799 s
    PASS  sdc          23 of 23 items passed, 4800 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gsd_cluster: 30 passed; not applicable: frozen, antenna, faults, record

The machine had 48,249 of its 48,327 MiB in use during the top's timing audits (22:56), so a
top sign-off leaves no room for another run beside it.

Runs 117 and 118: the release runs
----------------------------------

``signoff run --release`` of each level ran in the same build on commit df8a63e, whose
runs/signoff.csv holds the figures of runs 115 and 116, one after the other and alone (the
hand-off beside the tile's).

- Run 117, the tile: SIGNOFF PASS, 28 checks, the record compared (29 items) and met, in
  17 minutes.
- Run 118, the top: SIGNOFF PASS, 31 checks, ``levels`` on run 115 and the record compared
  (29 items) and met, in 87 minutes.

Their figures equal runs 115 and 116. Sign-off's last lines::

    SIGNOFF PASS gsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsd_cluster: 31 passed; not applicable: frozen, antenna, faults

The hand-off
------------

``make handoff HANDOFF_RUN=116 HANDOFF_TILE_RUN=115`` ran in the same build after the analysis,
beside the tile's release run, in 29 minutes, and wrote 59 files (1.6 GB) into
``build/handoff`` with their manifest. Each of the twelve standalone constraint files, read
back alone on the handed-over netlist and parasitics, gave every endpoint's setup and hold
slack as the project's own constraints do: at most 0.0088 ps apart (the cluster in shift at
FF), none missing and none extra. Its IR table passed: every copy and the top within 3% on
each rail at 1.25 times the virus power.
