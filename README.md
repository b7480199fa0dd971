# Dauphin-HOPT

Dauphin-HOPT is a standalone STS-48/STM-16 high-order path terminator with virtual-concatenation support. It
sits on a line card between the framer and the packet mapper, receives the 48 STS-1 timeslots on a 32-bit
telecom bus at 77.76 MHz, interprets the pointers, marks SPE and J1 bytes, monitors every high-order path
(B3, C2, G1, J1 trace, H4 multiframe and sequence, differential delay of 8 virtual-concatenation groups,
counters) and passes the bytes through unchanged to a second 32-bit bus with per-byte markers. Software
reaches it over SPI. The core runs at 115 MHz in IHP SG13G2, as one flat chip `hopt_chip` with 98 pads and
eleven SRAMs.

<img src="runs/routed.png" width="200" alt="routed hopt_chip">

The routed chip of release 1.0 without its filler cells, with Metal4 in blue under the cells and Metal5 in
orange over them (runs/routed.png, `make routed-picture`): receive pads on the west, transmit pads on the east,
trace and overhead SRAMs in the north column, counter and multiframe SRAMs in the south, the two context SRAMs
bounding the middle band, and beside them the strips without rows that carry the wires between the blocks.

## Release 1.0

Release 1.0 is the layout built by `make signoff` at commit **4c0a60e**. `signoff run
signoff/hopt_chip.toml --release` on it gave **SIGNOFF PASS** (30 checks, the record among them;
`runs/release_1_0.rst`). The hand-off views (below) are built from it.

## Release 1.1

Release 1.1 is ECO 1 on the layout of release 1.0: `PLM` is no longer raised when the accepted or the expected
C2 of a path is `0x01` (doc/interface.rst). It is the layout built by `make eco1` at commit **ea06f4d** from
release 1.0's final database, with seven gates added in front of the `plm_flag` registers and 55 nets routed
again (`runs/eco1.rst`). Release 1.0 has no spare cells, so the new gates take base layers: release 1.1 is not
a metal-only change and needs new masks for every layer. `make eco1-signoff` gave **SIGNOFF PASS** for
`hopt_chip_eco1` (30 checks, with the ECO's own goals, `signoff/hopt_chip_eco1.toml`), and our own checks
passed on its layout. `signoff run signoff/hopt_chip_eco1.toml --release` on it then gave **SIGNOFF PASS** (31
checks, the record among them; `runs/release_1_1.rst`). Its hand-off views are built by `make eco1-views`.
`make signoff` builds and signs off both levels, release 1.0 from its frozen files and then ECO 1 on it. One
such run from a clean checkout of commit 98ddb8e in an empty build folder gave **SIGNOFF PASS** at both levels
and rebuilt both final databases bit for bit (`runs/clean_signoff_levels.rst`).

## Targets and results

**SIGNOFF PASS** for `hopt_chip` (release 1.0) and for `hopt_chip_eco1` (release 1.1) in `func` and `shift`
at the slow, typical and fast corners, with none failed and none pending. Release 1.0's figures come from `make
signoff` at commit 4c0a60e (`runs/seventh_pass.rst`, `runs/signoff.csv`), whose stages through the second ECO
round are those of the same command at commit 775bcff from an empty build folder. Release 1.1's come from `make
eco1-signoff` at commit ea06f4d (`runs/eco1.rst`, `runs/signoff.csv`), whose stages start from release 1.0's
final database. Function figures come from the same sign-off runs. One `make signoff` from a clean checkout of
commit 98ddb8e, which builds and signs off both levels, gave the same figures at both and the same final
databases (`runs/clean_signoff_levels.rst`).

| target | specification | release 1.0 (4c0a60e) | release 1.1 (ea06f4d) | check |
|---|---|---|---|---|
| function | the interface document | release 1.0 rule: `PLM` on any accepted C2 other than `0x00` and the expected one | `PLM` also not when either C2 is `0x01` | bench, run `c2_label` in release 1.1 |
| throughput | one word per core cycle | `FIGURE peak_words_per_kcycle 1000` | 1000 | sign-off bench |
| core latency | constant, at most 10 cycles | 4 cycles, constant | 4 cycles, constant | `make core-test`, `make eco1-core-test` |
| size | about 33,000 cells planned | 137,835 cells synthesised, buffers included (63,437 logic cells at `NUM_GROUPS = 8`); 84,847 cells placed, 1,570,185 um2 | 84,854 cells placed (7 added), 1,570,265 um2 | sign-off size and `frozen` |
| ECO 1 targets | the goals of its configuration | no ECO | 7 cells added, none removed, resized or moved; 55 nets rerouted (at most 59) | sign-off `frozen` and goals |
| core utilization, outline | 52% of cells plus macros; die at most 8,836,000 um2 | 52.7% routed; core 1,127.5 x 3,916.1 um, die 1,888 x 4,680 um (8,835,840 um2) | 52.7%; outline unchanged | `make check-utilization`, sign-off goals |
| `clk` at 115 MHz, slow corner | WNS >= 0 at sign-off | +0.145 ns in `func`; every scan input met in `shift` | +0.145 ns; `shift` met | sign-off |
| line clocks at 77.76 MHz | WNS >= 0 | met; transmit bus +2.812 ns setup at its pins | met | sign-off and forwarded-clock check |
| hold, every corner, both modes | >= 0 | +0.022 ns (fast), +0.078 ns (typical), +0.123 ns (slow); transmit bus against `tx_clk_out` +0.033 ns | +0.022 ns (fast), +0.078 ns (typical), +0.123 ns (slow) | sign-off |
| clock insertion | plan: 2.2 ns, now 3.35 ns measured budget | 0.61 to 4.57 ns, mean 2.95 ns (flow's view); mean 2.88 ns at sign-off | mean 2.88 ns at sign-off, trees unchanged | `runs/seventh_pass.rst`, sign-off |
| global-route overflow | none | 0 | 0 | flow |
| detailed route | clean, under about 90 min | 0 markers after 10 iterations, 44 min at 14 threads | 0 markers; the ECO's two router calls took about 16 of its logic stage's 19 minutes at 8 threads | `runs/seventh_pass.rst`, `runs/eco1.rst` |
| routing, parasitics, clocks, antenna | clean | pass (clock-pin slew at the typical corner at most 150 ps) | pass | sign-off |
| slew and capacitance | Liberty limits, SRAM inputs at the typical corner | met | met | sign-off |
| RTL match | final netlist equal to the RTL | pass, 6 of 6 items | pass against the patched RTL and its synthesis | sign-off `rtl` and `equiv` |
| bench | every run passes | 7 runs, 12 of 12 items; 30.0 s of RTL simulation against the 40 s advice | 8 runs, 13 of 13 items; 21.9 s | sign-off |
| coverage | 90% of lines and branches | 99.15% lines, 97.63% branches | 99.15%, 97.63% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | 28 of 30, 19 of 20 | sign-off |
| scan | 16 chains through the line-bus pads, shift at 25 MHz | 14 chains on `clk`, one on `rx_clk`, one on `tx_clk`, 13,562 flops; shift passes on the final netlist | the same chains; shift passes | `make check-scan`, `make scan-order` |
| memory BIST on the final netlist | every pass flag, `TRACE_REWRITE` | pass, 53.2 us from start to `BIST_DONE`; a stuck bit at one read of `u_trace_rx1` is reported as that SRAM failing | pass, 53.2 us; failing case reported | `make bist-netlist`, `make bist-netlist-fails` |
| pinout | the previous part's board pinout | `doc/pinout.rst` | tables equal to release 1.0's | `make pinout`, `make eco1-pinout` |
| power | no limit stated | 199.6 mW at the workload (71.4 mW in the pads, 57.7 mW in the clock tree) | 199.6 mW; by group, unit, domain, clock-tree part and register bank in `runs/power_1_1.rst` | sign-off power, `make power-report` |
| IR drop | 1.6% at workload power, 2% at 1.25 times | 1.27% (15.2 mV) at workload power; 19.0 mV (VDD) and 13.2 mV (VSS) at 1.25 times | 1.27% (15.2 mV); 19.0 and 13.2 mV at 1.25 times | sign-off, `make supply-maps` |
| electromigration | half the LEF's DC limits at 1.25 times | pass, 122,614 grid shapes, worst 85.7% on a VSS Metal1 follow-pin; worst via 21.4% | pass, worst 85.7%; worst via 21.4% | `make check-em` |
| DRC, LVS | clean | clean (main rules and density; the kit's extra rules are not run) | clean | sign-off |

The IR and electromigration maps of each net at 1.25 times the workload are runs/VDD_ir.png, runs/VSS_ir.png,
runs/VDD_em.png and runs/VSS_em.png, drawn by `make supply-maps` (scripts/supply_maps.py) from release 1.0's
sign-off run. Release 1.1's currents give the same worst figures (`runs/eco1.rst`), so they stand for both.

## Status

Closed, for release 1.0 and for release 1.1: every sign-off check (function, structure, crossings, equivalence
and the RTL match, gate-level simulation, placement, macros, grid, routing, antenna, DRC, LVS, parasitics,
corners, constraints, clocks, slack, electrical, power, IR drop, goals, and for release 1.1 the frozen layout of
release 1.0), and our own checks of four-state start-up, utilization, clock-trunk width, electromigration, scan
shift, chain order, memory BIST on the netlist, core latency and the pinout, each with its failing case. Release
1.1 also passes the logic check of its PLM term (`make eco1-check-logic`), which rejects release 1.0's netlist.

Open:

- Power is not reduced. Of release 1.1's 128 mW in the core, 108.6 mW is the clock of `clk`: 54.9 mW in a tree
  of mostly `buf_16` cells and 53.7 mW in its flops' clock pins, while 7,756 flops load in under 1% of cycles.
  A base release with smaller clock buffers and clock gates in front of 710 register banks is estimated at
  about 120 mW against 199.6 mW (`runs/power_1_1.rst`). It would need a new layout and every mask.
- Three mutants survive with no effect at the pins (`signoff/pending`): an SPI read of an unused address one
  edge early, the POH sweep-busy term of the status OR, and the delay tracker's read-pending reset. Sign-off's
  mutant bars are met.
- The design is about four times the planned 33,000 cells in all (twice in logic cells) at the smallest allowed
  `NUM_GROUPS`.
- Clock insertion is 2.88 ns on average at sign-off against the plan's 2.2 ns; the plan gives the measured
  budget (doc/plan.rst).
- Sign-off leaves out the kit's extra DRC rules, as its configuration does for a design of over 10,000 cells.
- Sign-off's DRC notes and does not count 1,085 markers of the kit's recommended pad exit-length rules
  (`Pad.fR_M2` 574, `Pad.fR_M3`, `Pad.fR_M4`, `Pad.fR_M5` and `Pad.fR_TM1` 98 each, `Pad.fR_TM2` 119, in the
  sign-off run of 4c0a60e; the same 1,085 in release 1.1's). Each lies where a bond pad meets its own I/O cell, inside those two cells of the kit
  as they are placed together, so they stay (`doc/integration.rst`).
- The base layers of release 1.0 hold no spare gates or flops, so any later fix needs new masks for every
  layer. ECO 1 is such a fix: release 1.1 adds seven gates on the base layers and needs a full mask set. A
  later base release can carry spare cells.
- The bench of release 1.1 checks that `PLM` holds through AIS under the new rule, but not through LOP, and
  the mutant draw of its level took no mutant in the new term (`signoff/pending`).

## Building

The repository builds from its own checkout with the tools installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Sign-off needs the `signoff` command, which the project uses as its
sign-off tool and does not carry.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design, bench, coverage and mutant checks, the model and core tests, the flow through placement, the floorplan check and its failing case, the early sign-off run and our checks' failing cases |
| `make place` | synthesis, pad ring, floorplan, scan, power grid and placement in `build/flow/` |
| `make gds` | clock trees, routing, antenna repair, fill, the timing ECO with its second and third rounds, each on the round before's extraction (`make eco`), seal ring and GDS in `build/backend/` |
| `make checks` | our own checks on the final database and netlist; `make supply-maps` draws the IR and EM maps after it |
| `make signoff` | every level from a clean checkout: release 1.0 to GDS and its part (`make signoff-base`), then ECO 1 on it and its part (`make eco1-signoff`); it fails if either part fails |
| `make signoff-base` | release 1.0's part: `signoff run signoff/hopt_chip.toml --record`, the project's own checks and the hand-off checks beside it, then electromigration and the supply maps |
| `make handoff-checks` | the pinout (`make pinout`, which writes `doc/pinout.rst`), chain order, memory BIST on the final netlist, each with its failing case, and the views |
| `make eco1` | release 1.1: the patched copy of the design (`make eco1-source`, from the patches in `eco/`) and its synthesis, then ECO 1 on release 1.0's final database (`make gds`), its timing repair and the same stream stages, in `build/eco1/` |
| `make eco1-signoff` | `make eco1`, then `signoff run signoff/hopt_chip_eco1.toml --record`, our own checks on the ECO layout and its views (`build/eco1/views/`) |
| `make power-report` | after `make eco1-signoff`: release 1.1's power by group, unit, domain, clock-tree part and register bank, and the estimates of smaller clock buffers and clock gates, into `runs/power_1_1_tables.rst` (`scripts/power.mk`) |

`make ci` runs sign-off's function checks, the model and core tests, and the flow to placement with its checks
side by side, and the lock, design and bench checks of release 1.1 on its patched copy. On a clean clone of
commit 98ddb8e with an empty home folder, on 6 pinned processors (9 to 14) beside the first stages of a clean
`make signoff`, `.ci/run` passed in 953 s (15 min 53 s). At commit c22aa5c, which adds the power study, on a
clean clone with an empty home folder on an otherwise idle machine, it passed in 612 s (10 min 12 s). At commit 8d87c4f, which changes only records, on
an otherwise idle machine, it passed in 730 s (12 min 10 s). On a clean clone of
commit ea06f4d with an empty home folder, on 7 pinned processors (8 to 14) while sign-off of release 1.1 ran on
the others, `.ci/run` passed in 932 s (15 min 32 s). On a clean clone of commit 775bcff with an empty home folder, on 6 pinned processors (9 to 14)
while a clean `make signoff` ran its back end on processors 0 to 13, `.ci/run` passed in 754 s (12 min 34 s).
Earlier: 2,262 s on 4 pinned processors beside a detailed route (commit cf7b396) and 1,249 s on 7 processors of
an idle machine (commit 4b53b43).

Before commit 98ddb8e, `make signoff` built and signed off release 1.0 alone. For release 1.0, `make signoff` on a clean checkout of commit caa7a2f (the code of release 1.0) in an empty
build folder, on an idle machine of 15 processors, took 3 h 03 min. It gave SIGNOFF PASS (29 checks), and our
own checks passed. It rebuilt the signed-off database bit for bit (`6_final.odb` SHA-256 ee4497320bce), and
`runs/signoff.csv` stayed unchanged.

For both releases, `make signoff` on a clean checkout of commit 98ddb8e in an empty build folder took 4 h 19 min
37 s on 15 processors, a CI run beside it for its first 16 minutes: 2 h 17 min to release 1.0's GDS, 47 min for
its part, 28 min for ECO 1's stages to release 1.1's GDS, and 47 min for its part. It gave SIGNOFF PASS for
`hopt_chip` and for `hopt_chip_eco1`, our own checks passed at both levels, and both final databases equal the
released ones (`6_final.odb` SHA-256 ee4497320bce and 0d3eff66346f; `runs/clean_signoff_levels.rst`).

`make signoff` from an empty build folder at commit 775bcff took 2 h 42 min on 15 processors: 1 h 52 min to
the streamed layout (8 minutes to detailed placement, 9 for clock trees and global route, 44 for detailed
route, 39 for the two ECO rounds, 9 for the stream and fill), then 48 minutes of sign-off, with our own checks
beside it. At 4c0a60e the build reran from the third ECO round on (the second round's extraction at three corners
had been written by an earlier start of the same command): 16 minutes for the round, 9 for the stream, 44 for
sign-off and a few for the supply checks, 1 h 10 min in all
(`runs/seventh_pass.rst`). The back end runs at 14 threads on processors 0 to 13 unless `BACKEND_CORES` and
`BACKEND_CPUS` say otherwise, sign-off on processors 0 to 12 and our own checks on 13 and 14. Sign-off leaves
out the kit's extra DRC rules, as its configuration does for a design of over 10,000 cells. `build/` may be a
link to a cache folder. Each stage saves a database and reruns only when the content of its inputs changes.

Hand-off views (`make views`, from the final database, into `build/views/`; not committed):

| view | command | output |
|---|---|---|
| GDS with seal ring and fill | copy of the `make gds` stream | `build/views/hopt_chip.gds` |
| LEF abstract | `write_abstract_lef` | `build/views/hopt_chip.lef` |
| Liberty, slow, typical and fast | `write_timing_model`, `func` mode, that corner's SPEF, one session a corner | `build/views/hopt_chip_{slow,typ,fast}.lib` |
| netlist without and with supply pins | `write_verilog`, `write_verilog -include_pwr_gnd` | `build/views/hopt_chip.v`, `build/views/hopt_chip_pg.v` |
| SPEF, slow, typical and fast | `flow/extract.tcl` (capacitance times 1.12, 1 and 0.88) | `build/views/hopt_chip_{slow,typ,fast}.spef` |
| SDC, `func` and `shift` | `write_sdc` after reading `constraints/` on the final database | `build/views/hopt_chip_{func,shift}.sdc` |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `hopt_chip` is the top (release 1.0, frozen) |
| `model/` | reference model and its self-test |
| `tb/` | chip-level testbench (`design.json` lists its runs) |
| `tests/` | unit tests, the core-level latency test, test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages (release 1.0, frozen with `rtl/` and `constraints/`) |
| `eco/` | ECO 1 (release 1.1): the RTL, model and bench patches, the design file of the patched copy, the ECO's stages and its make targets |
| `scripts/` | the project's own sign-off checks, hand-off views and the power study of release 1.1 |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | plan, interface, integration notes, review table |
| `runs/` | table of runs and records of the runs that decided something |
