# Dauphin-HOPT

Dauphin-HOPT is a standalone STS-48/STM-16 high-order path terminator with virtual-concatenation support. It
sits on a line card between the framer and the packet mapper, receives the 48 STS-1 timeslots on a 32-bit
telecom bus at 77.76 MHz, interprets the pointers, marks SPE and J1 bytes, monitors every high-order path
(B3, C2, G1, J1 trace, H4 multiframe and sequence, differential delay of 8 virtual-concatenation groups,
counters) and passes the bytes through unchanged to a second 32-bit bus with per-byte markers. Software
reaches it over SPI. The core runs at 115 MHz in IHP SG13G2, as one flat chip `hopt_chip` with 98 pads and
eleven SRAMs.

<img src="runs/placed.png" width="160" alt="placed hopt_chip"> 

The placed chip (runs/placed.png, from `make layout-picture`): receive pads on the west, transmit pads on the
east, trace and overhead SRAMs in the north column, counter and multiframe SRAMs in the south, the two context
SRAMs bounding the middle band.

## Targets and results

Figures from the RTL frozen at commit 71194e3, or from the run named, which `runs/` records.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one word per core cycle | `FIGURE peak_words_per_kcycle 1000` | bench `test=rate`, commit 71194e3 |
| core latency | constant, at most 10 cycles | 4 cycles, constant | `make core-test`, commit 4e08b96 |
| size | about 33,000 cells planned | 65,226 logic cells, 13,416 flops at `NUM_GROUPS = 8` | `runs/first_synthesis.rst`, commit 4e08b96 |
| core utilization | 52% of cells plus macros | 49.2% placed, core 1,128 x 3,916 um, die 1,888 x 4,680 um | `runs/first_placement.rst`, commit 4e08b96 |
| `clk` at 115 MHz, slow corner | WNS >= -0.43 ns placed, >= 0 at sign-off | -0.005 ns placed, +0.002 ns at the start of detailed routing | `runs/first_placement.rst`, `runs/first_pass.rst` |
| line clocks at 77.76 MHz | WNS >= -0.64 ns placed, >= 0 at sign-off | +3.4 ns (`rx_clk`), +4.8 ns (`tx_clk`) placed | `runs/first_placement.rst` |
| hold, fast corner | >= 0 | +0.014 ns at the start of detailed routing | `runs/first_pass.rst` |
| global-route overflow | none | 0 | `runs/first_pass.rst` |
| bench | every run passes | 7 runs, 12 of 12 items | CI, commit 71194e3 |
| coverage | 90% of lines and branches | 99.0% lines, 97.0% branches | signoff coverage, commit 4e08b96 |
| mutants | 85% of 30, 70% of 20 in control | 53% (16 of 30), 65% (13 of 20) | CI, commit 71194e3 |
| scan | 16 chains through the line-bus pads | 14 chains of 900 to 912 flops on `clk`, 587 on `rx_clk`, 73 on `tx_clk`; shift passes on the placed netlist | `make check-scan` on the placed netlist |
| IR drop | 1.6% at workload power | not measured yet | |
| electromigration | half the LEF's DC limits at 1.25 times | not measured yet | |
| DRC, LVS | clean | not run yet | |

## Status

The design is **not signed off**. The RTL is frozen at commit 71194e3 (see doc/plan.rst). The specification,
the reference model, the full RTL, the chip bench and the flow through placement are in place, and CI runs
`signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its floorplan
check, the early sign-off run on the placed database, and each of our own checks on a bad input.

Closed: bench, coverage, placed timing at 115 MHz, the floorplan and scan targets at placement, zero overflow
at global route.

Open, each with its figure in `signoff/pending` or in `runs/`:

- The mutant score is below both bars (16 of 30 and 13 of 20); the survivors need sharper bench checks.
- The first back-end pass (clock trees, routing) was built on the RTL one commit before the freeze and had
  not reached a routed database, fill, seal ring and GDS when these figures were taken, so `make signoff` has
  not completed once and the checks that need a routed layout (timing with extracted parasitics, routing,
  antenna, power, IR, DRC, LVS, equivalence, gate simulation) have no result yet.
- Detailed routing of the first pass was stopped after two iterations with 70,449 markers. Part of the cause is
  known: the two mirrored 1-port 256x32 macros (118.78 um high, no multiple of the 0.42 um track pitch) put
  166 signal pins between tracks, and moving them down by 0.16 um puts the pins on a track
  (`runs/first_route.rst`).
- `clk` insertion at the slow corner is about 3.5 ns against the planned 2.2 ns. The transmit bus met its
  budget against `tx_clk_out` only in a one-corner check on the global-route database (+2.77 ns setup,
  +0.12 ns hold), not yet at sign-off.
- Global routing needed lighter capacity reductions (0.1 and 0.2 on Metal2 and Metal3) because 872 nets cross
  between the middle band and the north block in the two 212 um strips beside `u_ctx_sts1`.
- The design is about twice the planned 33,000 cells at the smallest allowed `NUM_GROUPS`.

## Building

The repository builds from its own checkout with the tools installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Sign-off needs the `signoff` command, which the project uses as its
sign-off tool and does not carry.

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design and bench checks with mutants, the flow through placement, the floorplan check and its failing case, and the early sign-off run |
| `make place` | synthesis, pad ring, floorplan, scan, power grid and placement in `build/flow/` |
| `make gds` | clock trees, routing, fill, seal ring and GDS in `build/backend/` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the project's own checks |

`build/` may be a link to a cache folder. Each stage saves a database and reruns only when the content of
its inputs changes.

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
