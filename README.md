# Dauphin-HOPT

Dauphin-HOPT is a standalone STS-48/STM-16 high-order path terminator with virtual-concatenation support. It
sits on a line card between the framer and the packet mapper, receives the 48 STS-1 timeslots on a 32-bit
telecom bus at 77.76 MHz, interprets the pointers, marks SPE and J1 bytes, monitors every high-order path
(B3, C2, G1, J1 trace, H4 multiframe and sequence, differential delay of 8 virtual-concatenation groups,
counters) and passes the bytes through unchanged to a second 32-bit bus with per-byte markers. Software
reaches it over SPI. The core runs at 115 MHz in IHP SG13G2, as one flat chip `hopt_chip` with 98 pads and
eleven SRAMs.

<img src="runs/routed.png" width="200" alt="routed hopt_chip">

The routed chip (runs/routed.png, from the fifth pass): receive pads on the west, transmit pads on the east,
trace and overhead SRAMs in the north column, counter and multiframe SRAMs in the south, the two context SRAMs
bounding the middle band, and beside them the strips without rows that carry the wires between the blocks.

## Targets and results

Layout figures come from the fifth pass (`runs/fifth_pass.rst`): the RTL of commit f6999f1 through the flow
of commit 45403f6 from an empty build folder to the first timing ECO's layout, with sign-off on that layout in
three parts (`signoff run signoff/hopt_chip.toml --only ...`, each part in its own folder). Slack and
electrical figures marked "second round" come from the second ECO round of commit cd98bda, run by hand on
that layout and judged by sign-off's timing checks alone (`runs/eco_residual.rst`). Function figures come
from sign-off's function checks on the RTL of commit 57efad9. No single `make signoff` has produced these
figures, and the present RTL has no routed layout yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one word per core cycle | `FIGURE peak_words_per_kcycle 1000` | sign-off bench, 57efad9 |
| core latency | constant, at most 10 cycles | 4 cycles, constant | `make core-test`, fifth pass |
| size | about 33,000 cells planned | about 138,100 cells synthesised, buffers included (62,300 logic cells at `NUM_GROUPS = 8`, second pass); 85,114 cells placed, 1,575,322 um2 | sign-off size check and `runs/second_pass.rst`, fifth pass |
| core utilization, outline | 52% of cells plus macros; die at most 8,836,000 um2 | 52.9% routed; core 1,127.5 x 3,916.1 um, die 1,888 x 4,680 um (8,835,840 um2) | `make check-utilization` and sign-off goals, fifth pass |
| `clk` at 115 MHz, slow corner | WNS >= 0 at sign-off | +0.121 ns, second round (first ECO: -0.054 ns on 2 slot-map read paths); every scan input met | sign-off, fifth pass |
| line clocks at 77.76 MHz | WNS >= 0 | met; transmit bus +2.757 ns setup at its pins | sign-off, forwarded-clock check, fifth pass |
| hold, fast corner, both modes | >= 0 | +0.032 ns in `func` and `shift`, second round (first ECO: -0.031 ns on 6 SPI endpoints); transmit bus against `tx_clk_out` +0.131 ns | sign-off and forwarded-clock check, fifth pass |
| clock insertion | plan: 2.2 ns, now 3.35 ns measured budget | 0.61 to 4.85 ns, mean 2.98 ns after the ECO | `runs/fifth_pass.rst` |
| global-route overflow | none | 0 after 5 congestion iterations | `runs/fifth_pass.rst` |
| detailed route | clean, under about 90 min | fifth pass: 0 markers after 14 iterations, 1 h 47 min at 8 threads; sixth pass: 0 after 12 iterations, 1 h 20 min at 14 threads beside other jobs | `runs/fifth_pass.rst`, `runs/sixth_pass.rst` |
| routing, parasitics, clocks | clean | pass | sign-off, fifth pass |
| slew and capacitance | Liberty limits | met, second round (first ECO: 12 pins of slew, worst 2.275 ns at a BIST address pin of `u_ctx_sts1`, and 2 pins up to 309 fF) | sign-off, fifth pass |
| antenna | clean | pass | sign-off, fifth pass |
| RTL match | final netlist equal to the RTL | fifth pass: 4,980 registers' next states differ; traced to per-lane copies of a restart delay, which the RTL no longer has, and a placed database of it passes the check (6 of 6); no layout of it judged | sign-off `rtl`, fifth pass and `runs/rtl_check.rst` |
| bench | every run passes | 7 runs, 12 of 12 items; 39.3 s against the 40 s advice (44.7 to 57 s in earlier runs) | sign-off, 57efad9 |
| coverage | 90% of lines and branches | 99.15% lines, 97.63% branches | sign-off, 57efad9 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | sign-off, 57efad9 |
| scan | 16 chains through the line-bus pads, shift at 25 MHz | 14 chains of 916 to 922 flops on `clk`, 587 on `rx_clk`, 73 on `tx_clk`; shift passes on the final netlist | `make check-scan` and `make scan-order`, fifth pass |
| memory BIST on the final netlist | every pass flag, `TRACE_REWRITE` | pass, 53.2 us from start to `BIST_DONE`; a stuck bit at one read of `u_trace_rx1` is reported as that SRAM failing | `make bist-netlist` and `make bist-netlist-fails`, fifth pass (`runs/scan_bist_netlist.rst`) |
| IR drop | 1.6% at workload power, 2% at 1.25 times | 1.37% (VDD, 16.4 mV), 1.03% (VSS, 12.4 mV); 20.5 mV and 15.5 mV at 1.25 times | sign-off and `make supply-maps`, fifth pass |
| electromigration | half the LEF's DC limits at 1.25 times | fifth pass: 1 of 73,208 grid shapes over, a VSS follow-pin at 102.6% beside six clock buffers; the straps are now 40 um apart, not yet judged | `make check-em`, fifth pass |
| DRC, LVS | clean | clean (main rules and density; the extra rules are not run) | sign-off, fifth pass, first ECO |

## Status

The design is **not signed off**. On the fifth pass's layout (RTL f6999f1), sign-off passed every layout,
deck, power and structure check, and with the second ECO round of the present flow every timing, clock and
electrical check as well. What is open stands in `signoff/pending` with its figure.

Closed: the function checks (bench, coverage, mutants, gate simulation, equivalence of the final and the
synthesised netlist, structure, crossings), placement, macros, grid, routing, antenna, DRC, LVS, IR drop,
power, corners, constraints, clocks, parasitics, slack and electrical (second round, by hand), and our own
checks of four-state start-up, utilization, clock-trunk width, scan shift, chain order, memory BIST on the
netlist, core latency and the pinout.

Open:

- The `rtl` check failed on the fifth pass, because the four lanes' equal copies of the B3 restart delay were
  merged by synthesis into one flop that the check did not pair. The frame unit now delays `align_lost` once
  for all lanes, and a placed database of that RTL passes the check (`runs/rtl_check.rst`), but no layout of
  the present RTL has been routed or judged.
- One Metal1 follow-pin at 102.6% of the electromigration limit on the fifth pass, beside six clock-tree
  `sg13g2_buf_16`. The TopMetal1 straps are now 5 um wide every 40 um per net. The clock tree builds every
  buffer from `sg13g2_buf_16`, its characterization buffer, which has not been looked into. The sixth pass, with those
  straps and the RTL before the restart fix, reached GDS in 3 h 18 min from an empty build folder, and its
  sign-off had not reported when this was written (`runs/sixth_pass.rst`).
- `runs/signoff.csv` (the record) is not written, since no single sign-off run has judged a layout of the
  present flow and RTL.
- The bench took 39.3 s on its last run, but 44.7 to 57 s on earlier ones, against sign-off's advice of
  40 s, and three mutants survive with no effect at the pins (`signoff/pending`).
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
| `make gds` | clock trees, routing, antenna repair, fill, the timing ECO and its second round on the first one's extraction (`make eco`), seal ring and GDS in `build/backend/` |
| `make checks` | our own checks on the final database and netlist; `make supply-maps` draws the IR and EM maps after it |
| `make signoff` | everything from a clean checkout to GDS, then `signoff`, the project's own checks and the hand-off checks |
| `make handoff-checks` | the pinout (`make pinout`, which writes `doc/pinout.rst`), chain order, memory BIST on the final netlist, each with its failing case, and the views |

`make ci` runs sign-off's function checks, the model and core tests, and the flow to placement with its checks
side by side. On a clean clone of commit 775bcff with an empty home folder, on 6 pinned processors (9 to 14)
while a clean `make signoff` ran its back end on processors 0 to 13, `.ci/run` passed in 754 s (12 min 34 s).
Earlier: 2,262 s on 4 pinned processors beside a detailed route (commit cf7b396) and 1,249 s on 7 processors of
an idle machine (commit 4b53b43).

The fifth pass took 3 h 28 min from an empty build folder to the streamed layout: 18 minutes to detailed
placement, 3 of clock trees and 7 of global route, 1 h 56 min of repair and detailed route at 8 threads,
and 47 minutes for the timing ECO with its antenna rounds at 14 threads; the second ECO round was added
afterwards (`runs/fifth_pass.rst`). The back end runs at 14 threads on processors 0 to 13 unless
`BACKEND_CORES` and `BACKEND_CPUS` say otherwise. Sign-off leaves out the kit's extra DRC rules, which a
release of this size leaves out as well, and its three parts took 65 minutes side by side on the first
ECO's layout, so a clean `make signoff` should take about 5.5 hours; it has not been timed in one run. `build/` may be a link to a cache folder. Each stage saves a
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
