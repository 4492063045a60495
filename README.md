# Newbridge-BBRX

Newbridge-BBRX is the DCO-OFDM Li-Fi receive baseband of an optical
access-point chip: samples in on the west edge, 5-bit soft bits out to the
LDPC decoder on the east edge. It finds each frame with a delay-and-correlate
detector, transforms every 288-sample symbol with a 256-point real FFT,
equalizes 127 bins with MMSE weights from a least-squares estimate, tracks
common phase and sampling-clock offset from eight pilots, and demaps up to
1024-QAM. It is one flat partition in IHP SG13G2 at 120 MHz with nine kit
SRAMs.

The sources at this commit are release 1.2. It takes release 1.1's
detector floor (FLOOR in DETECT `[15:8]`) into the RTL and mends four
faults of the detector and the register port: the detector's test ran a
word behind its labels, a frame that followed another at once could be
found up to 60 samples early, the slip-request assertions fired after a
legal clk_adc reset, and a clk_cfg reset could change the setting copies
under a capture in another domain (`doc/design_review.rst`, E11 to E14;
specification, Section 8.1). Its layout has an antenna diode beside
every SRAM input and every gate that an SRAM drives (specification,
Section 8.8), because run 17's GDS broke the antenna rule on three SRAM
address nets that sign-off did not see (design review, E15).

Release 1.2 is **signed off** by run 19 (`runs/19_clean_signoff.rst`):
one `make signoff RECORD=1` in a fresh clone of 3ccac3c, from an empty
`build/` and with nothing done by hand, built synthesis to GDS and the
ECO stage, ended `signoff run --release` with **SIGNOFF PASS** (30 checks
passed and none open), and every own check passed, the antenna checks
included. Later commits add only the run's records and documents.

Sign-off's own antenna check reads each SRAM pin's gate area from its LEF
and none of the macro's wire, and the kit's antenna deck counts a driver
that only a higher metal joins as protection, so both passed run 17's
faults. `make antenna-strict` holds the final GDS to the rule with the
macros' metal and gates and stands in for them.

![Routed block by unit, with the clk_core trunk](runs/bbrx_units.png)

The picture shows the routed block of run 19: the nine SRAMs in their
rows along the north and south edges, the standard cells coloured by unit
and the clk_core trunk from the north pin along the logic band. The outline
is the one frozen with the RTL at commit 5974807; the RTL changes since,
each with its reason, are in the specification, Section 8.1. The table
gives each target of the requirements against run 19.

| Target | Limit | Measured in run 19 |
|---|---|---|
| Throughput, clk_core cycles a symbol | at most 144 | 143.28 (bench workload) |
| Bench, 12 runs, exact LLRs against the model | pass | 17 of 17 items; gatesim passes on both netlists |
| Setup at the slow corner, extracted, 5% derates | 0 ns | +0.351 ns func, +17.47 ns shift |
| Hold at slow and fast, both modes | 0 ns | +0.128 ns slow, +0.051 ns fast in func and +0.045 ns in shift (+0.082 ns typical) |
| RTL against the final netlist (rtl, equiv) | pass | both pass; 76 of 42,872 rtl points rest on 20,000 random cycles |
| clk_core insertion delay, offsets included | 2.7 ns | 2.119 ns slow, 1.361 typical, 0.927 fast |
| clk_core skew outside scheduled groups | 0.6 ns | 0.477 ns slow, 0.317 typical, 0.217 fast |
| clk_adc insertion delay and skew | 2.7 ns, 0.5 ns | 1.622 and 0.376 ns slow, 1.019 and 0.228 typical, 0.684 and 0.143 fast |
| Scheduled offsets after routing | within 0.15 ns | adc_capture +0.467 to +0.506 ns for +0.49 (slow), +0.265 to +0.295 for +0.29 (typical), +0.153 to +0.177 for +0.20 (fast); sram_read -0.652 to -0.608 ns for -0.60 (slow), -0.418 to -0.389 for -0.38 (typical), -0.286 to -0.265 for -0.27 (fast) |
| Hold buffers | under 8% of cell area | 0.66% (733 cells, ECO delay cells included) |
| Outline | 4:1 | 4,309.44 x 1,077.30 um, 4.000:1, frozen (die area goal passes) |
| Starting utilization | 53% | 53.1% at the RTL freeze, whose core the flow keeps |
| Planned size | 32,000 cells (ceiling 96,000 logic cells) | 89,350 logic cells at WL 11; planned size corrected (specification 8.1) |
| Signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1; no TopMetal2 | Metal2 to Metal5; TopMetal1 straps and pins, Metal5 over the SRAMs; routing and grid pass |
| Static IR drop | 2.5% a rail | 0.131% (1.57 mV), 170.7 mW |
| Antennas on the GDS, SRAM metal and gates included | 200 (kit rule) | 0 gates at or over 200 (`antenna-strict`); a diode or tie cell within 40 um of all 2,784 SRAM pins and driven gates (`sram-diodes`); sign-off's antenna check passes |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical and clocks pass |
| Scan | six chains, balanced, shift through all | 2,169 or 2,168 flops a chain; shift passes through all six on the final netlist |
| Four-state, no control output unknown after reset | pass | pass on the final netlist |
| Coverage | 90% lines and branches | 98.9% lines, 97.4% branches |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20, by the design's own bench |
| DRC, LVS | clean | DRC with the kit's main decks passes, density not checked; LVS passes (kit SRAMs as black boxes). The extra decks are not run (see below) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars: 30 passed; lock, frozen, rebuilt and levels not applicable |

The hand-off views of release 1.2 have not been written yet; the views
and figures of the integration notes are those of release 1.0 (run 13).

The kit's extra DRC decks are left out (`[decks] extra_rules = false` in
`signoff/bbrx.toml`), as sign-off leaves them out of a release for a block
of over 10,000 cells; on run 08's layout two of their six parts had not
ended after 2 h 40 min. They are not run and not judged. The lock check
is N/A in a clone that has no lock folder beside it; `signoff lock` in the
working tree prints LOCK PASS.

## Earlier releases

The table gives the earlier releases and the commit at which each builds.
Their scripts and patches stay in the tree but are outside the build and
CI at this commit.

| Release | Commit | Content | Build | Sign-off |
|---|---|---|---|---|
| 1.0 | 5f30e3f | the design as frozen, with the closure ECO stage | `make signoff` (run 13) | SIGNOFF PASS, 30 checks; own checks pass |
| 1.1 | c47d359 | FLOOR added as a functional ECO on release 1.0's database (`doc/release_1_1.rst`; `eco/floor.mk`, `eco/floor*.py`, `eco/floor_splice.tcl`, `eco/floor_rounds.sh`, `eco/floor.patch`, `eco/rotation_check.patch`, `signoff/bbrx_floor.toml`, `tests/faults/floor_*.patch`) | `make signoff-floor` (run 15) | not signed off: run 15 SIGNOFF FAIL on rtl; a build from an empty `build/` was stopped at its final report |
| 1.2, first layout | 0ed91eb | release 1.2 without the SRAM diodes | `make signoff` (run 17) | SIGNOFF PASS, 30 checks; own checks pass, but its GDS breaks the antenna rule on three SRAM address nets (255 to 269 against 200, design review E15), which no check of that commit saw |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (slang front
end), Verilator, KLayout, Python 3 with NumPy and KLayout's module, and the IHP SG13G2 kit in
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
| `make sram-diodes`, `make antenna-strict` | the antenna diodes beside every SRAM pin on the final database, and the cumulative antenna ratios on the final GDS with the SRAMs' own metal, a diffusion counted only from the metal that joins it (specification, Section 8.8); each has a `test-` target that shows it failing on a planted input |
| `make cts`, `make grt`, `make route`, `make final` | the later flow stages, to GDS |
| `make eco` | the ECO stage on the routed block in rounds of timing at three corners and edits (`flow/eco.sh`, flow variant `eco`), whose database sign-off and the hand-off read |
| `make signoff` | rebuilds to GDS and the ECO stage, runs `signoff run --release` and the own checks; `RECORD=1` first writes its rows of `runs/signoff.csv` in a run of its own |
| `make handoff` | GDS, LEF, netlists, SPEF and stand-alone SDC at three corners, a late and an early Liberty model for both modes at three corners, the skew schedule report and the pin table, in `build/handoff` |
| `make handoff-checks` | reads the stand-alone SDC back in plain `sta` against the block's own port slacks (and shows that check failing on a planted budget), and compares both edges of the Liberty models with flat timing (and shows that check failing on a planted early model) |
| `make feed-points`, `make unit-image` | the sign-off feed points of the supply (committed in `signoff/bbrx.power.toml`), and the layout picture by unit |
| `make ci` | everything CI runs: bench, coverage and mutants beside the flow, which stops after global placement (`make global-place`), then the floorplan, scan shift and reset path checks, their `test-` targets, the planted failures of both antenna checks and `signoff run --early` side by side on that database |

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
| `scripts/` | the project's own checks: floorplan, scan shift, four-state, clock report, reset paths, SRAM diodes, antennas on the GDS, feed points |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` is empty. What stays open or unchecked is listed in the
integration notes, Section 9: the kit's extra DRC decks and density are
not run, the SRAMs are black boxes in DRC and LVS, and three mutants
survive that change no port under any input the specification allows
(`doc/verification.rst`, Section 7). Known weaknesses are listed in
`doc/design_review.rst` and `doc/verification.rst`.
