# Newbridge-BBRX

Newbridge-BBRX is the DCO-OFDM Li-Fi receive baseband of an optical
access-point chip: samples in on the west edge, 5-bit soft bits out to the
LDPC decoder on the east edge. It finds each frame with a delay-and-correlate
detector, transforms every 288-sample symbol with a 256-point real FFT,
equalizes 127 bins with MMSE weights from a least-squares estimate, tracks
common phase and sampling-clock offset from eight pilots, and demaps up to
1024-QAM. It is one flat partition in IHP SG13G2 at 120 MHz with nine kit
SRAMs.

![Placed block](runs/bbrx_placed.png)

The design is **not signed off**. The full design with scan is placed in
CI; a clock tree has been built once on it (run 05), and the design without
scan has been routed to GDS as a trial (run 04). The table gives each
target of the requirements against what has been measured.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, clk_core cycles a symbol | at most 144 | 143.28 | bench workload, signoff, f9efaad |
| Bench, 11 runs, exact LLRs against the model | pass | pass | signoff bench, f9efaad |
| Setup at the slow corner, placed with scan, ideal clocks | within 5% of the period (-0.42 ns) | +0.416 ns clk_core, +1.343 ns clk_adc | runs/06 |
| Hold at slow and fast | 0 | -0.539 ns at fast after the first tree (SRAM address pins) | runs/05 |
| Insertion delay clk_core, clk_adc | 2.7 ns | 2.850 ns and 1.897 ns at slow, first tree (clk_core misses) | runs/05 |
| Skew outside scheduled groups | 0.6 ns, 0.5 ns | 0.882 ns and 0.284 ns at slow, first tree (clk_core misses) | runs/05 |
| Scheduled offsets after routing | within 0.15 ns | not routed with the schedule; sram_read spreads -0.89 to +0.19 ns after the tree | runs/05 |
| Hold buffers | under 8% of cell area | 1.00% after the first tree | runs/05 |
| Outline | 4:1 | 4.000:1, die 4,324.32 x 1,081.08 um with scan | runs/05 |
| Starting utilization | 53% | 53.1% at the floorplan, 56% placed | runs/03, 10c725d |
| Planned size | 32,000 cells | 88,941 synthesized logic cells at WL 11 (planned size corrected) | runs/01, runs/03 |
| Signal layers | Metal2 to Metal5 | Metal2 to Metal5 | floorplan check, runs/03 |
| Grid layers | Metal5, TopMetal1 | Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs | floorplan check |
| Static IR drop | 2.5% a rail | not measured at the chip's feed points; a trial fed over all TopMetal1 pins passed sign-off's 2.5% | runs/04 |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30, 18 of 20 (open) | signoff mutants, 0363ad9 |
| Coverage | 90% lines and branches | 98.7% lines, 97.0% branches | signoff coverage, 0363ad9 |
| Sign-off | SIGNOFF PASS | lock, design, bench pass, mutants open; a trial without scan failed slack (hold), electrical, exceptions and rtl | runs/04 |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (slang front
end), Verilator, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian packages it finds missing.

## Use

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench`, the test command of CI |
| `make mutants`, `make coverage` | the mutant and coverage checks of sign-off |
| `make cases` | regenerates `tests/cases/` from the transmitter and the bit-true model |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/flow` |
| `make check-floorplan`, `make test-check-floorplan` | the floorplan rules on the placed database, and the check shown failing on a planted fault |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift`, `make reset-paths`, `make four-state`, `make clock-report` | the project's own checks of scan chains, reset assertion paths, unknown outputs after reset, and clock insertion, skew, offsets and hold buffers; the first three have a `test-` target that shows them failing on a planted input, and the clock report failed on the first tree (run 05) |
| `make ci` | everything CI runs |

A stage is redone only when the content of its inputs changes
(`flow/stage_keep.py`), so `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bbrx` |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-true model of each unit, the chain model, the transmitter and the case generator |
| `tests/cases/` | generated stimulus and expected outputs, and the planted floorplan fault |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, pin, macro, grid and clock-tree hooks |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Open items stand in `signoff/pending` (the mutant bar). The designed clock
tree (insertion delay and skew of clk_core at the slow corner, the
sram_read offsets), hold at every corner, routing with scan, the full
sign-off and the hand-off views are the next work. Known weaknesses are
listed in `doc/design_review.rst` (I1) and `doc/verification.rst`.
