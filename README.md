# Newbridge-BBRX

Newbridge-BBRX is the DCO-OFDM Li-Fi receive baseband of an optical
access-point chip: samples in on the west edge, 5-bit soft bits out to the
LDPC decoder on the east edge. It finds each frame with a delay-and-correlate
detector, transforms every 288-sample symbol with a 256-point real FFT,
equalizes 127 bins with MMSE weights from a least-squares estimate, tracks
common phase and sampling-clock offset from eight pilots, and demaps up to
1024-QAM. It is one flat partition in IHP SG13G2 at 120 MHz with nine kit
SRAMs.

![Routed block](runs/bbrx_final.png)

The design is **not signed off**. It is routed to GDS with scan and the
designed clock trees, and the sign-off command has run on it. The RTL is
frozen, with the outline, at commit 5974807 (specification, Section 8.1).
The table gives each target of the requirements against the latest
measured figure; misses are listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, clk_core cycles a symbol | at most 144 | 143.28 | bench workload, runs/08 |
| Bench, 12 runs, exact LLRs against the model | pass | pass; gatesim passes on both netlists | runs/08 |
| Setup at the slow corner, func, extracted, 5% derates | 0 ns | +0.481 ns | runs/09 |
| Hold at slow and fast, both modes | 0 ns | +0.066 ns slow, +0.009 ns fast | runs/09 |
| clk_core insertion delay, offsets included | 2.7 ns | 1.924 ns slow, routed | runs/09 |
| clk_core skew outside scheduled groups | 0.6 ns | 0.279 ns slow | runs/09 |
| clk_adc insertion delay and skew | 2.7 ns, 0.5 ns | 1.707 ns, 0.402 ns slow | runs/09 |
| Scheduled offsets after routing | within 0.15 ns | adc_capture within at every corner; sram_read within at slow, 0.157 and 0.151 ns off at typical and fast (open) | runs/09 |
| Hold buffers | under 8% of cell area | 0.64% | runs/09 |
| Outline | 4:1 | 4,309.44 x 1,077.30 um, 4.000:1, frozen | specification 8.1 |
| Starting utilization | 53% | 53.1% at the floorplan | specification 8.1 |
| Planned size | 32,000 cells (ceiling 96,000 logic cells) | 88,627 synthesized logic cells at WL 11; planned size corrected | specification 8.1 |
| Signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1; no TopMetal2 | Metal2 to Metal5; TopMetal1 straps and pins, Metal5 over the SRAMs; routing and grid pass | runs/09 |
| Static IR drop | 2.5% a rail | 0.10% at the 571 feed points of each rail, 171 mW | runs/09 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass | runs/09 |
| Scan | six chains, balanced, shift through all | 2,172 or 2,171 flops a chain; shift passes on the final netlist | runs/09 |
| Four-state, no control output unknown after reset | pass | pass on the final netlist | runs/09 |
| Coverage | 90% lines and branches | 98.7% lines, 97.0% branches | runs/08 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open), 17 of 20 | runs/08 |
| LVS, DRC | clean | LVS passed on the layout of run 08; DRC not finished (seven of nine deck parts without a marker on run 08's layout) | runs/08, runs/09 |
| Sign-off | SIGNOFF PASS | not signed off: rtl, mutants, DRC and the sram_read offsets are open | signoff/pending |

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
| `make scan-shift`, `make reset-paths`, `make four-state`, `make clock-report` | the project's own checks of scan chains, reset assertion paths, unknown outputs after reset, and clock insertion, skew, offsets and hold buffers; each has a `test-` target that shows it failing on a planted input |
| `make cts`, `make grt`, `make route`, `make final` | the later flow stages, to GDS |
| `make signoff` | rebuilds to GDS, runs `signoff run` and the own checks on the routed block |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty for both modes at three corners, SDC and the skew schedule report, in `build/handoff` |
| `make feed-points`, `make final-image` | the sign-off feed points of the supply (committed in `signoff/bbrx.power.toml`), and the layout picture |
| `make ci` | everything CI runs |

A stage is redone only when the content of its inputs changes
(`flow/stage_keep.py`), so `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bbrx` |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-true model of each unit, the chain model, the transmitter and the case generator |
| `tests/cases/` | generated stimulus and expected outputs, and the planted faults of the own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, pin, macro, grid and clock-tree hooks |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state, clock report, reset paths, feed points |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Open items stand in `signoff/pending` with their figures: the rtl check
(registers that synthesis merges, whose RTL copies start from different
random states), the mutant bar, the sram_read offsets at the typical and
fast corners, the DRC decks and the sign-off record, which need one whole
`make signoff` run. `make handoff` has written every view of the final
database of run 09. Known
weaknesses are listed in `doc/design_review.rst` and `doc/verification.rst`.
