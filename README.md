# Dauphin-HOPT

Dauphin-HOPT is a standalone STS-48/STM-16 high-order path terminator with virtual-concatenation support. It
sits on a line card between the framer and the packet mapper. It takes the 48 STS-1 timeslots from a 32-bit
telecom bus at 77.76 MHz, interprets the pointers, monitors every high-order path (B3, C2, G1, J1 trace, H4,
differential delay of 8 groups, counters) and passes the bytes on unchanged to a second 32-bit bus with per-byte
markers. Software reaches it over SPI. The core runs at 115 MHz in IHP SG13G2, as one flat chip `hopt_chip`
with 98 pads and eleven SRAMs.

<img src="runs/routed.png" width="200" alt="routed hopt_chip">

Main's layout at d07eef9 routed, without filler cells, with receive pads on the west and transmit pads on the
east (`make routed-picture`).

## Releases

| release | layout | sign-off with `--release` | record |
|---|---|---|---|
| 1.0 | `make signoff` at 4c0a60e | SIGNOFF PASS, `hopt_chip`, 30 checks | runs/release_1_0.rst |
| 1.1 | `make eco1` at ea06f4d, ECO 1 on release 1.0's final database | SIGNOFF PASS, `hopt_chip_eco1`, 31 checks | runs/release_1_1.rst |

Release 1.1 raises no `PLM` when the accepted or the expected C2 of a path is `0x01`. It adds seven gates and
reroutes 55 nets (runs/eco1.rst), and needs new masks for every layer, since release 1.0 has no spare cells.

To rebuild both releases, run `make signoff` on a clean checkout of commit 98ddb8e (4 h 20 min, SIGNOFF PASS
at both levels, final databases equal to the released ones, runs/clean_signoff_levels.rst). ECO 1's scripts
and patches are kept in `eco/`. They run at commit 98ddb8e (`make eco1` there), and main's build and CI do not
use them.

Main is between releases. Its sources carry release 1.1's function and fix its errata below. Its layout was
built by `make gds` on a clean checkout of 3ef229a in an empty build folder, and `make signoff` at commit
d07eef9 on that checkout found every layout stage up to date and signed it off: SIGNOFF PASS
(runs/queued_restart.rst). Main is not a release. The next release is 2.0,
a power-recovery base with clock gates and smaller clock-tree buffers, estimated at about 120 mW against
release 1.1's 199.6 mW (runs/power_1_1.rst).

## Errata of releases 1.0 and 1.1

Both releases carry these faults. Main's sources fix them (runs/lane_queues.rst, runs/main_layout.rst and
runs/queued_restart.rst, design review rows L1 to L3 and M1 to M9). They were found on main's sources and
were not run on the releases.

- A pointer move on every head in one frame that brings two POH bytes of each head within 36 words (782 to 0
  for J1, 347 to 348 for H4) overruns the 12-entry lane queues, and bytes of up to 19 paths are lost without a
  flag. The queues now hold 18 (bound 17), and a refused byte sets `STICKY.QUEUE_OVERFLOW`.
- After an NDF from 695 to 0 the B3 errors of the SPE that the old B3 byte closes are not counted on paths
  whose byte still waits in its queue.
- With `tx_clk` 1.4% or more slower than the writes, the transmit FIFO can stay in DRAIN after an overflow and
  discard every word until a transmit reset.
- H4 bytes in the last words of row 8 (every head at pointer 86, say) are dated by the next frame, so their
  multiframe entries and a group's `DELAY` are one frame off.
- A role-changing `SLOT` write that lands within a core cycle of the timeslot's H2 byte can leave a new head in
  NORM with pointer 0, marked from offset 0, or a new member in CONC at once.
- A pointer event in the two H2 words before a loss of alignment is counted without its pointer, or dropped.
  Membership and the member mask follow a map write a few cycles before the words marked with the new map.
- The `rx_clk` and `tx_clk` trunks are routed at minimum width, and the receive read pointer's top bit has the
  general 12.86 ns crossing bound instead of 8.4 ns.
- A C2 or G1 byte that arrives in NORM but still waits in its lane queue when the next H2 takes its path out
  of NORM is not counted. With every head at equal pointers and C2 or G1 in the last column of row 2, the
  fifth equal byte before an AIS or LOP is lost on heads 19 to 47 (11 to 47 at one word per cycle), and the
  old C2, `UNEQ`, `PLM` or `RDI` holds through the alarm until five more bytes arrive in NORM.

## Targets and results

Release 1.0's figures come from `make signoff` at 4c0a60e (runs/seventh_pass.rst) and release 1.1's from `make
eco1-signoff` at ea06f4d (runs/eco1.rst), both recorded in runs/signoff.csv. Both passed every sign-off check
in `func` and `shift` at the slow, typical and fast corners, and the run of 98ddb8e gave the same figures.

| target | specification | release 1.0 (4c0a60e) | release 1.1 (ea06f4d) | main (d07eef9) | check |
|---|---|---|---|---|---|
| function | Dauphin-HOPT interface | `PLM` on any accepted C2 but `0x00` and the expected one | no `PLM` if either C2 is `0x01` | release 1.1 with rows L1 to L3 and M1 to M9 fixed | bench |
| throughput | one word per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | 1000 per 1000 cycles | sign-off bench |
| core latency | constant, at most 10 cycles | 4 cycles | 4 cycles | 4 cycles | `make core-test` |
| size | about 33,000 cells | 137,835 synthesised (63,437 logic), 84,847 placed | 84,854 placed (7 added) | 148,720 synthesised (68,562 logic), 91,875 placed | sign-off |
| utilization, outline | 52%, die at most 8,836,000 um2 | 52.7%, die 1,888 x 4,680 um | 52.7%, unchanged | 55.4%, unchanged | `make check-utilization` |
| `clk` setup, slow | WNS >= 0 at 115 MHz | +0.145 ns | +0.145 ns | +0.112 ns | sign-off |
| line clocks | WNS >= 0 at 77.76 MHz | met | met | met | sign-off |
| hold, every corner | >= 0 | +0.022 ns (fast) | +0.022 ns (fast) | +0.037 ns (fast) | sign-off |
| clock insertion | 3.35 ns measured budget | mean 2.88 ns | mean 2.88 ns | mean 2.83 ns | sign-off |
| global-route overflow | none | 0 | not reported | 0 | flow |
| detailed route | clean, under about 90 min | 0 markers, 44 min | 0 markers | 0 markers, 57 min | flow |
| routing, antenna, DRC, LVS | clean | clean | clean | clean | sign-off |
| slew and capacitance | Liberty limits | met | met | met | sign-off |
| RTL match | netlist equal to RTL | 6 of 6 | 6 of 6 | 6 of 6 | sign-off `rtl`, `equiv` |
| bench | every run passes | 12 of 12 | 13 of 13 | 12 of 12 | sign-off |
| coverage | 90% of lines and branches | 99.15%, 97.63% | 99.15%, 97.63% | 99.71%, 98.59% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off |
| scan | 16 chains, shift at 25 MHz | 16 chains, 13,562 flops | the same | 16 chains, 14,522 flops | `make check-scan` |
| memory BIST, final netlist | every pass flag | pass, 53.2 us | pass | pass, 53.2 us | `make bist-netlist` |
| pinout | previous part's board | doc/pinout.rst | equal to 1.0 | equal to 1.0 | `make pinout` |
| power | no limit | 199.6 mW | 199.6 mW | 208.4 mW | sign-off |
| IR drop | 1.6% at workload, 2% at 1.25 times | 1.27% at workload | 1.27% | 1.33% at workload | sign-off |
| electromigration | half the LEF DC limit | worst 85.7% | 85.7% | worst 74.2% | `make check-em` |
| clock-pin slew, typical | at most 150 ps | met | met | 121.4 ps | sign-off `clocks` |
| clock trunks | pad and two buffer levels at twice minimum width | `clk` only | `clk` only | `clk`, `rx_clk` and `tx_clk`, 21 nets | `make check-clock-trunk` |

Main's figures come from that `make signoff` of commit d07eef9 (runs/queued_restart.rst): SIGNOFF PASS with
28 checks, and our own checks and electromigration passed. The IR and EM maps at 1.25 times the workload
(runs/VDD_ir.png, VSS_ir.png, VDD_em.png, VSS_em.png) come from release 1.0's sign-off run and stand for
release 1.1.

## Open

- A group write during a delay scan can give one mixed result (design review row M11). It is not fixed.
- No directed bench case places a map write against an H4 byte (design review row M8), or moves a member's
  type against a B3 byte.
- The bench's 12 runs take about 88 s of RTL simulation in sign-off, against the guide of 40 s.
- Power is not reduced. Of release 1.1's 128.2 mW in the core, 108.6 mW is the clock of `clk`. Release 2.0 is
  planned to take it down, with a new layout and a full mask set (Dauphin-HOPT plan, section Release 2.0:
  power-recovery base).
- The bench meets the mutant bars on sign-off's draw (three survivors in the whole draw and one in control,
  each with a reason in signoff/pending), but other draws show it weaker. Two POH flag updates of an earlier
  draw have no answer yet, and no draw has taken a mutant in the `0x01` term (runs/sources_1_1.rst,
  signoff/pending).
- The design is about four times the planned 33,000 cells (twice in logic cells) at the smallest allowed
  `NUM_GROUPS`. The deeper lane queues added 7% of the placed cells, and the core fills 51.6% at placement in
  its frozen outline, since a die sized at 52% would exceed the specification's area.
- Clock insertion averages 2.88 ns against the plan's 2.2 ns.
- Sign-off leaves out the kit's extra DRC rules, as for every design of over 10,000 cells.
- Sign-off's DRC notes and does not count 1,085 markers of the kit's pad exit-length rules, where each bond
  pad meets its I/O cell (integration notes, section Status and open items).

## Building

It builds with OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and `patch`. Sign-off needs the `signoff`
command, the project's sign-off tool, which it does not carry.

| command | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the model and core tests, the four-state RTL check, the bench cases with a planted fault, the flow to placement with the floorplan check, the early sign-off run and our checks' failing cases |
| `make place` | synthesis, pad ring, floorplan, scan, power grid and placement in `build/flow/` |
| `make gds` | clock trees, routing, antenna repair, fill, three timing ECO rounds, seal ring and GDS in `build/backend/` |
| `make checks` | our own checks on the final database and netlist |
| `make signoff` | the layout of main to GDS, `signoff run signoff/hopt_chip.toml --record` with our own checks beside it, then `make check-em` and `make supply-maps` |
| `make handoff-checks` | pinout (doc/pinout.rst), chain order and memory BIST on the final netlist, each with its failing case, and the views |
| `make views` | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC from the final database into `build/views/` |
| `make power-report` | power by group, unit, domain, clock-tree part and register bank, as in runs/power_1_1_tables.rst |
| `make model-test` | reference model self-test |
| `make core-test` | core latency test |
| `make bench-cases-fail` | eight planted faults (alarm holds, acceptance restart, DRAIN exit, lane-queue depth), each of which must fail its run at its own check; outside CI, `bench-queue-cases-fail` (queued B3 sum, copy order, queued C2 and G1), `bench-alarm-loa-hold-fails`, `bench-alarm-rx-reset-hold-fails`, `bench-c2-label-fails`, `bench-map-settle-fails` and `bench-loa-events-fails` |

The test command is `.ci/run`, which runs `make ci` (times in runs/README.rst).

## Layout of the repository

`rtl/` (one module per file, `hopt_chip` on top), `model/` (reference model), `tb/` (chip-level testbench,
runs in `design.json`), `tests/` (unit and core tests, test inputs, planted faults), `constraints/` (SDC by mode),
`flow/` (ORFS synthesis settings and our own OpenROAD stages), `scripts/` (own checks, views, power tables),
`signoff/` (configuration, locked limits, open items), `eco/` (ECO 1, run at 98ddb8e), `doc/` (plan, interface, integration notes, review table)
and `runs/` (table of runs and their records).
