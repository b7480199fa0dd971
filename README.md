# Dauphin-HOPT

Dauphin-HOPT is a standalone STS-48/STM-16 high-order path terminator with virtual-concatenation support. It
sits on a line card between the framer and the packet mapper, receives the 48 STS-1 timeslots on a 32-bit
telecom bus at 77.76 MHz, interprets the pointers, marks SPE and J1 bytes, monitors every high-order path
(B3, C2, G1, J1 trace, H4 multiframe and sequence, differential delay of 8 virtual-concatenation groups,
counters) and passes the bytes through unchanged to a second 32-bit bus with per-byte markers. Software
reaches it over SPI. The core runs at 115 MHz in IHP SG13G2, as one flat chip `hopt_chip` with 98 pads and
eleven SRAMs.

<img src="runs/routed.png" width="200" alt="routed hopt_chip">

The routed chip (runs/routed.png, from the second pass): receive pads on the west, transmit pads on the east,
trace and overhead SRAMs in the north column, counter and multiframe SRAMs in the south, the two context SRAMs
bounding the middle band, and the free strips beside them that carry the wires between the blocks.

## Targets and results

Figures come from the RTL frozen at commit 71194e3 and the flow of commit 403d68a, or from the run named,
which `runs/` records. "Sign-off" means `signoff run signoff/hopt_chip.toml` on that layout. `make signoff`
from a clean checkout of commit 781c3c8 rebuilt the same layout and gave the same sign-off figures
(`runs/clean_signoff.rst`). The flow has changed since (commits daaaea6, a505f00, fe2a2ea and 189a630,
`runs/third_pass.rst`, `runs/layout_fill.rst`); its layout has not been to sign-off yet, so no figure below comes from it unless the row says so.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one word per core cycle | `FIGURE peak_words_per_kcycle 1000` | sign-off bench |
| core latency | constant, at most 10 cycles | 4 cycles, constant | `make core-test` |
| size | about 33,000 cells planned | 62,300 logic cells, 13,416 flops at `NUM_GROUPS = 8` | `runs/second_pass.rst` |
| core utilization | 52% of cells plus macros | 52.5% routed; core 1,115.5 x 3,916.1 um, die 1,876 x 4,680 um | `make check-utilization` on the second-pass layout |
| `clk` at 115 MHz, slow corner | WNS >= 0 at sign-off | -3.20 ns, 502 endpoints (TNS -196 ns); third pass before detailed routing, flow's estimate: +0.003 ns | sign-off; `runs/third_pass.rst` |
| line clocks at 77.76 MHz | WNS >= 0 | +3.68 ns (`rx_clk`), +4.99 ns (`tx_clk`), +3.05 ns (transmit bus at its pins) | sign-off |
| hold, fast corner | >= 0 | -0.010 ns on 4 endpoints; `tx_data` against `tx_clk_out` -0.028 ns on 12 ports | sign-off |
| global-route overflow | none | 0 (second and third pass) | `runs/second_pass.rst`, `runs/third_pass.rst` |
| routing | clean, no open | router: 0 markers after 30 iterations, antenna clean; sign-off: 8 trunk nets open, 84 ports above Metal5, 3 shorts; the same database with the trunk nets routed whole and the ports moved: routing check passes | `runs/second_pass.rst`, sign-off, `runs/third_pass.rst` |
| bench | every run passes | 7 runs, 12 of 12 items | sign-off |
| coverage | 90% of lines and branches | 99.1% lines, 97.6% branches | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | `signoff run --only lock,design,bench,mutants,coverage` on the bench of commit 2ace1c5 |
| scan | 16 chains through the line-bus pads, shift at 25 MHz | 14 chains of 900 to 912 flops on `clk`, 587 on `rx_clk`, 73 on `tx_clk`; shift passes on the final netlist | `make check-scan` |
| IR drop | 1.6% at workload power | 0.56% (VDD), 0.47% (VSS) at 127 mW | sign-off |
| electromigration | half the LEF's DC limits at 1.25 times | 27 Metal1 follow-pins over, worst 148.6% | `make check-em` |
| DRC, LVS | clean | LVS: 8 opens (the trunk nets), 26 of 27 items pass; DRC: 44 markers (11 minimum area on the trunk nets, 33 fill density) | `runs/clean_signoff.rst` |

## Status

The design is **not signed off**. The RTL is frozen at commit 71194e3 (see doc/plan.rst). The second pass took
it through synthesis, placement, clock trees, routing, antenna repair, fill, seal ring and GDS, and sign-off
judged that layout; `make signoff` from a clean checkout of commit 781c3c8 rebuilt it in one go and judged it
again with the same figures (`runs/clean_signoff.rst`). What failed stands in `signoff/pending` with its figure.

Closed: the function checks (bench, coverage, mutants, gate simulation, equivalence, RTL match, structure,
crossings), placement, macros, grid, antenna, IR drop, power, corners, constraints, and our own checks of
four-state start-up, utilization, clock-trunk width, scan shift and core latency.

Open, with what the third pass of the flow does about each (`runs/third_pass.rst`; its layout has reached
detailed routing and has not been judged):

- Setup at the slow corner misses by up to 3.2 ns, with slew and capacitance over their limits on the same long
  nets. The cause was the flow's wire parasitics, not the routes: the platform's values put Metal5 at under
  half its extracted capacitance and vias at a tenth of their resistance (`runs/layer_rc.rst`). With values
  fitted to sign-off's extraction the flow reads -3.04 ns at global route and repairs it to +0.003 ns. The
  timing ECO on the routed database is now part of `make gds`.
- Eight nets of the `clk` trunk with the double-width rule were written back open by the antenna rounds'
  incremental routing, which also dropped the taper at the clk pad's pin (3 shorts); the same nets had partial
  parasitics. The 84 signal ports lay on the bond pads' TopMetal2. The flow now routes the wide-rule nets whole
  after every change and draws the ports on the pad cells' Metal5; on the second pass's database this made
  sign-off's routing check pass.
- 120 clock pins behind the slot map's clock gates had slews up to 580 ps at typical: the flow now splits
  leaf nets that span more than 150 um behind cluster buffers.
- Hold misses of 10 ps inside the core and 28 ps on the transmit bus against `tx_clk_out`, and shift-mode hold
  misses on the scan inputs at the slow and typical corners. The flow now repairs the scan inputs, and the ECO
  stage puts a delay cell ahead of each transmit pad (+0.27 ns in the flow's fast-corner check of the 781c3c8
  database).
- Electromigration: 27 Metal1 follow-pins in the middle band carry up to 148.6% of half the LEF limit at
  1.25 times the workload. The TopMetal1 straps are now 5 um at 40 um pitch, to halve the distance between
  the follow-pins' via stacks.
- LVS finds the same eight trunk nets open (26 of 27 items pass). DRC finds 44 markers: minimum area on the
  same trunk nets (11), and fill coverage and global density under the kit's limits on Metal2 to Metal5 and
  Activ (33) (`runs/clean_signoff.rst`). The stream now adds Activ, GatPoly and metal strip fill, and the kit's
  density deck found nothing on that layout streamed with it (`runs/layout_fill.rst`).
- `runs/signoff.csv` (the record check) is not written yet.
- The third pass's detailed route reached 0 markers, but after 29 iterations and 4 hours 27 minutes (85 minutes
  in the second pass), its last markers at the side edges of `u_ctx_sts1`. The strips beside that SRAM carry
  8% more wires than in the second pass, and a quarter of their vertical tracks lie under the supply grid's
  via stacks, which the next floorplan can remove by cutting the strips' rows (`runs/third_pass.rst`).
- The bench has known weaknesses, listed in `signoff/pending` as `bench-*` rows.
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
| `make gds` | clock trees, routing, antenna repair, fill, the timing ECO (`make eco`), seal ring and GDS in `build/backend/` |
| `make checks` | our own checks on the final database and netlist; `make supply-maps` draws the IR and EM maps after it |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the project's own checks |

`make signoff` from a clean checkout of commit 781c3c8 reached GDS in 2 hours 29 minutes (1.6 minutes of
synthesis, 8 of placement, 1.5 of clock trees, 7 of global route, 85 of detailed route, 36 of antenna repair
and fill, 11 for the streamed layout) and ended 5 hours 24 minutes after the start, sign-off's DRC deck being
the longest step (2 hours 51 minutes) (`runs/clean_signoff.rst`). That
flow had no timing ECO; the third pass's ECO stage has not been timed yet. `build/` may be a link to a cache
folder. Each stage saves a database and reruns only when the content of its inputs changes.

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
