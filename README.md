# Dauphin-HOPT

Dauphin-HOPT is a standalone STS-48/STM-16 high-order path terminator with virtual-concatenation support. It
sits on a line card between the framer and the packet mapper, receives the 48 STS-1 timeslots on a 32-bit
telecom bus at 77.76 MHz, interprets the pointers, marks SPE and J1 bytes, monitors every high-order path
(B3, C2, G1, J1 trace, H4 multiframe and sequence, differential delay of 8 virtual-concatenation groups,
counters) and passes the bytes through unchanged to a second 32-bit bus with per-byte markers. Software
reaches it over SPI. The core runs at 115 MHz in IHP SG13G2, as one flat chip `hopt_chip` with 98 pads and
eleven SRAMs.

<img src="runs/routed.png" width="200" alt="routed hopt_chip">

The routed chip (runs/routed.png, from the fourth pass): receive pads on the west, transmit pads on the east,
trace and overhead SRAMs in the north column, counter and multiframe SRAMs in the south, the two context SRAMs
bounding the middle band, and beside them the strips without rows that carry the wires between the blocks.

## Targets and results

Layout figures come from the fourth pass (`runs/fourth_pass.rst`): the RTL of commit 71194e3 through the flow
of commit 13f0e13, and sign-off on that layout with every check except the function checks, DRC and the
record (`signoff run signoff/hopt_chip.toml --only ...`). Function figures come from the RTL and bench of
commit f6999f1, which changed the B3 rules after freeze (`runs/b3_rtl_change.rst`). No layout of that RTL
exists yet, and no single `make signoff` has produced these figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one word per core cycle | `FIGURE peak_words_per_kcycle 1000` | sign-off bench, f6999f1 |
| core latency | constant, at most 10 cycles | 4 cycles, constant | `make core-test`, f6999f1 |
| size | about 33,000 cells planned | 62,300 logic cells at `NUM_GROUPS = 8` (second pass); 83,708 cells with buffers, tree and repairs, 1,554,955 um2 | `runs/second_pass.rst`, fourth pass |
| core utilization | 52% of cells plus macros | 53.0% routed; core 1,115.5 x 3,916.1 um, die 1,876 x 4,680 um | `make check-utilization`, fourth pass |
| `clk` at 115 MHz, slow corner | WNS >= 0 at sign-off | every functional path met; -1.134 ns on 25 scan-input paths into the chains' first flops (SCD), 10.37 ns in all | sign-off, fourth pass |
| line clocks at 77.76 MHz | WNS >= 0 | met; transmit bus +3.05 ns setup at its pins | sign-off, forwarded-clock check, fourth pass |
| hold, fast corner, both modes | >= 0 | met, transmit bus against `tx_clk_out` +0.119 ns | sign-off, fourth pass |
| clock insertion | plan: 2.2 ns, now 3.35 ns measured budget | 0.68 to 4.86 ns, mean 3.11 ns before detailed routing | `runs/clock_insertion.rst`, `runs/fourth_pass.rst` |
| global-route overflow | none | 0 after 5 congestion iterations | `runs/fourth_pass.rst` |
| detailed route | clean, under about 90 min | 0 markers after 7 iterations, 62 min at 7 threads (third pass: 4 h 27 min) | `runs/fourth_pass.rst` |
| routing, parasitics, clocks | clean | pass (only their old pending rows fail) | sign-off, fourth pass |
| slew and capacitance | Liberty limits | 7 pins of slew (worst 1.432 ns at `u_pad_test_mode/p2c`, 0.634 ns at the clock pins of `u_ctx_sts1`), 3 pins up to 305.4 fF | sign-off, fourth pass |
| antenna | clean | 1 net (ratio 329.8 against 200) | sign-off, fourth pass |
| bench | every run passes | 7 runs, 12 of 12 items; 45 s against the 40 s advice | sign-off, f6999f1 |
| coverage | 90% of lines and branches | 99.15% lines, 97.64% branches | sign-off, f6999f1 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20) | sign-off, f6999f1 |
| scan | 16 chains through the line-bus pads, shift at 25 MHz | 14 chains of 900 to 912 flops on `clk`, 587 on `rx_clk`, 73 on `tx_clk`; shift passes on the final netlist | `make check-scan`, fourth pass |
| memory BIST on the final netlist | every pass flag, `TRACE_REWRITE` | pass, 53.2 us from start to `BIST_DONE`; a stuck bit at one read of `u_trace_rx1` is reported as that SRAM failing | `make bist-netlist` and `make bist-netlist-fails`, fourth pass (`runs/scan_bist_netlist.rst`) |
| IR drop | 1.6% at workload power, 2% at 1.25 times | 1.31% (VDD), 1.11% (VSS); 19.7 mV and 16.6 mV at 1.25 times | sign-off and `make supply-maps`, fourth pass |
| electromigration | half the LEF's DC limits at 1.25 times | 1 Metal1 follow-pin over, 110.4% (27 and 148.6% on the second pass) | `make check-em`, fourth pass |
| DRC, LVS | clean | second pass: 44 markers, 8 opens; fourth pass: not finished | `runs/clean_signoff.rst` |

## Status

The design is **not signed off**. The fourth pass took the frozen RTL through the whole flow, and sign-off
passed every timing, clock, routing, parasitic, power, IR, grid and structure check on it except the items
below. The RTL has changed once since freeze, for the B3 rules (commit f6999f1), so the next layout is built
from that RTL. What fails stands in `signoff/pending` with its figure.

Closed: the function checks (bench, coverage, mutants, gate simulation, equivalence, RTL match, structure,
crossings), placement, macros, grid, IR drop, power, corners, constraints, clocks, routing, parasitics, and our
own checks of four-state start-up, utilization, clock-trunk width, scan shift, core latency and the pinout.

Open:

- Setup in `func` on 25 scan-input paths (-1.134 ns). Shift-mode hold on the chains' first flops needs about
  1.6 ns of padding at the slow corner with `clk` at 3.3 ns of insertion, and the functional crossing bound
  on the same paths allows about 1.4 ns; the flow hid the second from itself. The fix is not decided.
- Slew at one pad's core-side pin and at the clock pins of `u_ctx_sts1`, capacitance on three pins just over
  300 fF, one antenna net after the ECO's antenna rounds.
- One Metal1 follow-pin at 110.4% of the electromigration limit; its cause has not been traced.
- LVS and DRC have not been run to the end on the fourth pass; `runs/signoff.csv` (the record) is not written.
- The bench takes 45 s against sign-off's advice of 40 s, and four mutants survive, three of them with no
  effect at the pins (`signoff/pending`).
- The chain-order script loses five chains after their last flop on the fourth pass's database, while the
  shift simulation finds them whole.
- The design is about twice the planned 33,000 cells at the smallest allowed `NUM_GROUPS`.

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
| `make gds` | clock trees, routing, antenna repair, fill, the timing ECO (`make eco`), seal ring and GDS in `build/backend/` |
| `make checks` | our own checks on the final database and netlist; `make supply-maps` draws the IR and EM maps after it |
| `make signoff` | everything from a clean checkout to GDS, then `signoff`, the project's own checks and the hand-off checks |
| `make handoff-checks` | the pinout (`make pinout`, which writes `doc/pinout.rst`), chain order, memory BIST on the final netlist, each with its failing case, and the views |

`make ci` runs sign-off's function checks, the model and core tests, and the flow to placement with its checks
side by side. On a clean clone of commit 4b53b43 with an empty home folder, on 7 pinned processors, `.ci/run`
passed in 1,249 s (33 minutes before the groups ran side by side).

The fourth pass's stages took, at 7 threads: 10 minutes of placement, 3 of clock trees, 5 of global route, 68
of repair and detailed route, 42 of antenna repair and fill, 8 of extraction, 56 of timing ECO with its
antenna rounds, and 14 for the final database and the streamed layout with fill, about 3.5 hours from the
floorplan. Sign-off's DRC deck took 2 hours 51 minutes on the second pass (`runs/clean_signoff.rst`), so a
clean `make signoff` takes about 6.5 hours; most of the back end's time after detailed routing goes to the
incremental routes of the antenna rounds. `build/` may be a link to a cache folder. Each stage saves a
database and reruns only when the content of its inputs changes.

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
