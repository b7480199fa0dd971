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

## Targets and results

**SIGNOFF PASS** for `hopt_chip` in `func` and `shift` at the slow, typical and fast corners: 29 checks passed,
none failed, none pending (frozen, rebuilt, levels, faults and record had nothing to judge). The figures come
from `make signoff` at commit 4c0a60e (`runs/seventh_pass.rst`, `runs/signoff.csv`). Its stages through the
second ECO round are those of the same command at commit 775bcff from an empty build folder, which differs only
in the flow's last ECO round; the build reran from that round on, since every earlier stage's inputs were
unchanged by content. Function figures come from the same sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one word per core cycle | `FIGURE peak_words_per_kcycle 1000` | sign-off bench, 4c0a60e |
| core latency | constant, at most 10 cycles | 4 cycles, constant | `make core-test`, 4c0a60e |
| size | about 33,000 cells planned | 137,835 cells synthesised, buffers included (63,437 logic cells at `NUM_GROUPS = 8`); 84,847 cells placed, 1,570,185 um2 | sign-off size check, 4c0a60e |
| core utilization, outline | 52% of cells plus macros; die at most 8,836,000 um2 | 52.7% routed; core 1,127.5 x 3,916.1 um, die 1,888 x 4,680 um (8,835,840 um2) | `make check-utilization` and sign-off goals, 4c0a60e |
| `clk` at 115 MHz, slow corner | WNS >= 0 at sign-off | +0.145 ns in `func`; every scan input met in `shift` | sign-off, 4c0a60e |
| line clocks at 77.76 MHz | WNS >= 0 | met; transmit bus +2.812 ns setup at its pins | sign-off and forwarded-clock check, 4c0a60e |
| hold, every corner, both modes | >= 0 | +0.022 ns (fast), +0.078 ns (typical), +0.123 ns (slow); transmit bus against `tx_clk_out` +0.033 ns | sign-off and forwarded-clock check, 4c0a60e |
| clock insertion | plan: 2.2 ns, now 3.35 ns measured budget | 0.61 to 4.57 ns, mean 2.95 ns (flow's view); mean 2.88 ns at sign-off | `runs/seventh_pass.rst` |
| global-route overflow | none | 0 | `runs/seventh_pass.rst` |
| detailed route | clean, under about 90 min | 0 markers after 10 iterations, 44 min at 14 threads | `runs/seventh_pass.rst`, 775bcff |
| routing, parasitics, clocks, antenna | clean | pass (clock-pin slew at the typical corner at most 150 ps) | sign-off, 4c0a60e |
| slew and capacitance | Liberty limits, SRAM inputs at the typical corner | met | sign-off, 4c0a60e |
| RTL match | final netlist equal to the RTL | pass, 6 of 6 items | sign-off `rtl` and `equiv`, 4c0a60e |
| bench | every run passes | 7 runs, 12 of 12 items; 30.0 s of RTL simulation against the 40 s advice | sign-off, 4c0a60e |
| coverage | 90% of lines and branches | 99.15% lines, 97.63% branches | sign-off, 4c0a60e |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | sign-off, 4c0a60e |
| scan | 16 chains through the line-bus pads, shift at 25 MHz | 14 chains on `clk`, one on `rx_clk`, one on `tx_clk`, 13,562 flops; shift passes on the final netlist | `make check-scan` and `make scan-order`, 4c0a60e |
| memory BIST on the final netlist | every pass flag, `TRACE_REWRITE` | pass, 53.2 us from start to `BIST_DONE`; a stuck bit at one read of `u_trace_rx1` is reported as that SRAM failing | `make bist-netlist` and `make bist-netlist-fails`, 4c0a60e |
| power | no limit stated | 199.6 mW at the workload (71.4 mW in the pads, 57.7 mW in the clock tree) | sign-off power, 4c0a60e |
| IR drop | 1.6% at workload power, 2% at 1.25 times | 1.27% (15.2 mV) at workload power; 19.0 mV (VDD) and 13.2 mV (VSS) at 1.25 times | sign-off and `make supply-maps`, 4c0a60e |
| electromigration | half the LEF's DC limits at 1.25 times | pass, 122,614 grid shapes, worst 85.7% on a VSS Metal1 follow-pin; worst via 21.4% | `make check-em`, 4c0a60e |
| DRC, LVS | clean | clean (main rules and density; the kit's extra rules are not run) | sign-off, 4c0a60e |

The IR and electromigration maps of each net at 1.25 times the workload are runs/VDD_ir.png, runs/VSS_ir.png,
runs/VDD_em.png and runs/VSS_em.png, drawn by `make supply-maps` (scripts/supply_maps.py) from that run.

## Status

Closed: every sign-off check (function, structure, crossings, equivalence and the RTL match, gate-level
simulation, placement, macros, grid, routing, antenna, DRC, LVS, parasitics, corners, constraints, clocks, slack,
electrical, power, IR drop, goals), and our own checks of four-state start-up, utilization, clock-trunk width,
electromigration, scan shift, chain order, memory BIST on the netlist, core latency and the pinout, each with
its failing case.

Open:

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
  sign-off run of 4c0a60e). Each lies where a bond pad meets its own I/O cell, inside those two cells of the kit
  as they are placed together, so they stay (`doc/integration.rst`).
- The base layers of release 1.0 hold no spare gates or flops, so any later fix needs new masks for every
  layer. A later base release can carry them.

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff`, the project's own checks and the hand-off checks |
| `make handoff-checks` | the pinout (`make pinout`, which writes `doc/pinout.rst`), chain order, memory BIST on the final netlist, each with its failing case, and the views |

`make ci` runs sign-off's function checks, the model and core tests, and the flow to placement with its checks
side by side. On a clean clone of commit 775bcff with an empty home folder, on 6 pinned processors (9 to 14)
while a clean `make signoff` ran its back end on processors 0 to 13, `.ci/run` passed in 754 s (12 min 34 s).
Earlier: 2,262 s on 4 pinned processors beside a detailed route (commit cf7b396) and 1,249 s on 7 processors of
an idle machine (commit 4b53b43).

For release 1.0, `make signoff` on a clean checkout of commit caa7a2f (the code of release 1.0) in an empty
build folder, on an idle machine of 15 processors, took 3 h 03 min. It gave SIGNOFF PASS (29 checks), and our
own checks passed. It rebuilt the signed-off database bit for bit (`6_final.odb` SHA-256 ee4497320bce), and
`runs/signoff.csv` stayed unchanged.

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
| `rtl/` | Verilog, one module per file; `hopt_chip` is the top |
| `model/` | reference model and its self-test |
| `tb/` | chip-level testbench (`design.json` lists its runs) |
| `tests/` | unit tests, the core-level latency test, test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | plan, interface, integration notes, review table |
| `runs/` | table of runs and records of the runs that decided something |
