# Newbridge-BBRX

Newbridge-BBRX is the DCO-OFDM Li-Fi receive baseband of an optical
access-point chip: samples in on the west edge, 5-bit soft bits out to the
LDPC decoder on the east edge. It finds each frame with a delay-and-correlate
detector, transforms every 288-sample symbol with a 256-point real FFT,
equalizes 127 bins with MMSE weights from a least-squares estimate, tracks
common phase and sampling-clock offset from eight pilots, and demaps up to
1024-QAM. It is one flat partition in IHP SG13G2 at 120 MHz with nine kit
SRAMs.

Release 1.0 is commit 5f30e3f, and it is signed off. Its figures come
from run 13 (`runs/13_clean_release.rst`): one fresh clone with an empty
`build/` and `HOME` built the block to GDS at 8 threads, and, brought to
this commit without a change to any flow stage's inputs, ran the ECO
stage, sign-off at the release bars, the own checks and the hand-off
views. Sign-off ends **SIGNOFF PASS** with 30 checks passed and none
open, and every own check passes. Later commits add only the run's
records and documents.

![Routed block by unit, with the clk_core trunk](runs/bbrx_units.png)

The picture shows the routed block of run 13: the nine SRAMs in their
rows along the north and south edges, the standard cells coloured by unit
and the clk_core trunk from the north pin along the logic band. Cells
that synthesis left without a unit name take the unit of the named cells
they connect to. The RTL was frozen, with the outline, at commit 5974807;
the changes after the freeze, each with its reason, are in the
specification, Section 8.1. The table gives each target of the
requirements against the figure of run 13.

| Target | Limit | Measured in run 13 |
|---|---|---|
| Throughput, clk_core cycles a symbol | at most 144 | 143.28 (bench workload) |
| Bench, 12 runs, exact LLRs against the model | pass | 17 of 17 items; gatesim 24 of 24 on both netlists |
| Setup at the slow corner, extracted, 5% derates | 0 ns | +0.408 ns func, +17.09 ns shift |
| Hold at slow and fast, both modes | 0 ns | +0.161 ns slow, +0.053 ns fast, in func and in shift (+0.094 ns typical) |
| RTL against the final netlist (rtl, equiv) | pass | both pass; 14 of 42,742 rtl points rest on 20,000 random cycles |
| clk_core insertion delay, offsets included | 2.7 ns | 1.998 ns slow, 1.266 typical, 0.886 fast |
| clk_core skew outside scheduled groups | 0.6 ns | 0.383 ns slow, 0.241 typical, 0.190 fast |
| clk_adc insertion delay and skew | 2.7 ns, 0.5 ns | 1.681 ns and 0.433 ns slow, 1.081 and 0.288 typical, 0.749 and 0.206 fast |
| Scheduled offsets after routing | within 0.15 ns | adc_capture +0.504 to +0.524 ns for +0.49 (slow), +0.290 to +0.303 for +0.29 (typical), +0.169 to +0.180 for +0.20 (fast); sram_read -0.661 to -0.548 ns for -0.60 (slow), -0.425 to -0.348 for -0.38 (typical), -0.292 to -0.237 for -0.27 (fast) |
| Hold buffers | under 8% of cell area | 0.63% (704 cells, ECO delay cells included) |
| Outline | 4:1 | 4,309.44 x 1,077.30 um, 4.000:1, frozen (die area goal of the limits passes) |
| Starting utilization | 53% | 53.2% at the floorplan |
| Planned size | 32,000 cells (ceiling 96,000 logic cells) | 89,300 logic cells at WL 11; planned size corrected (specification 8.1) |
| Signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1; no TopMetal2 | Metal2 to Metal5; TopMetal1 straps and pins, Metal5 over the SRAMs; routing and grid pass |
| Static IR drop | 2.5% a rail | 0.102% on VSS and 0.102% on VDD at the 571 feed points of each rail, 170.9 mW |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical 19 of 19, clocks 13 of 13 |
| Scan | six chains, balanced, shift through all | 2,172 or 2,171 flops a chain, 13,030 in all; shift passes through all six on the final netlist |
| Four-state, no control output unknown after reset | pass | pass on the final netlist |
| Coverage | 90% lines and branches | 98.7% lines, 97.3% branches |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20, by the design's own bench |
| DRC, LVS | clean | DRC with the kit's main decks: no marker, density not checked; LVS passes with 622,743 instances (kit SRAMs as black boxes). The extra decks are not run (see below) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars: 30 passed; lock, frozen, rebuilt and levels not applicable |

The kit's extra DRC decks are left out (`[decks] extra_rules = false` in
`signoff/bbrx.toml`), as sign-off leaves them out of a release for a block
of over 10,000 cells; on run 08's layout two of their six parts had not
ended after 2 h 40 min. They are not run and not judged. The lock check
is N/A in a clone that has no lock folder beside it; `signoff lock` in the
working tree prints LOCK PASS.

## Release 1.1, in progress

Release 1.1 makes the detector's silence floor a register field, FLOOR in
DETECT `[15:8]`, as an ECO on the release 1.0 database
(`doc/release_1_1.rst`, with the interface rows marked as added in
release 1.1). The RTL, model and bench changes are patches in `eco/` that
`make floor-src` applies to a copy under `build/floor/src`, so release
1.0's sources are unchanged and `make signoff` still builds release 1.0
(run 15: SIGNOFF PASS with 30 checks passed at 27f983a, own checks pass).

Release 1.1 is **not signed off**. Run 15 (`runs/15_release_1_1.rst`)
built the functional ECO with `make signoff-floor` and no step by hand,
and sign-off of `signoff/bbrx_floor.toml` ended **SIGNOFF FAIL** with 30
checks passed and one failed, `rtl`: on the patched RTL the check left ten
registers that release 1.0's synthesis merged or recoded without a
partner (`doc/design_review.rst`, E10). f8af2dc lists them as retimed.
With that list the `rtl` check alone passes 7 of 7 on run 15's database,
but no whole sign-off has run with it. Every own check passed on the ECO's database, and the hand-off
views of release 1.1 (`make handoff-floor`) pass `make
handoff-checks-floor`. Run 15 took two commands in one clone whose release
1.0 stages were built at an earlier commit, so it is not yet the single
run from an empty `build/` at one commit that the release needs
(`doc/design_review.rst`, F2).

![Cells of the release 1.1 ECO over the routed block](runs/bbrx_floor_cells.png)

The picture shows the cells that the ECO added on run 15's routed block:
the cone gates, fanout buffers, repeaters and the 16 new flops. The table
gives the ECO's own targets and those of the requirements against run 15,
with run 13 (release 1.0) beside them.

| Target | Limit | Release 1.0, run 13 | Release 1.1, run 15 |
|---|---|---|---|
| Cells of release 1.0 moved | 0 | - | 0 |
| Cells added | at most 400 | - | 362 (227 gates, 16 flops, 12 fanout buffers, 107 repeaters) |
| Cells removed, nets rerouted | stated | - | 59 removed; 751 nets rerouted (sign-off `frozen`) |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed exceptions | - | `frozen` 7 of 7 |
| Setup, slow corner, 5% derates | 0 ns | +0.408 ns | +0.408 ns |
| Hold, slow / typical / fast | 0 ns | +0.161 / +0.094 / +0.053 ns | +0.161 / +0.094 / +0.052 ns |
| clk_core insertion and skew, slow | 2.7 ns, 0.6 ns | 1.998, 0.383 ns | 2.007, 0.383 ns |
| clk_adc insertion and skew, slow | 2.7 ns, 0.5 ns | 1.681, 0.433 ns | 1.704, 0.450 ns |
| Scheduled offsets | within 0.15 ns | adc_capture +0.504 to +0.524 for +0.49 (slow) | adc_capture +0.507 to +0.527 for +0.49 (slow); all corners within |
| Hold buffers | under 8% of cell area | 0.63% | 0.63% (no round added a cell) |
| Static IR drop | 2.5% a rail | 0.102% | 0.102% |
| Scan | six chains, balanced, shift through all | 2,172 or 2,171 a chain | 2,175 or 2,174 a chain, 13,046 flops; shift passes |
| Bench, mutants, coverage | pass, 26 of 30 and 14 of 20, 90% | 17 of 17; 27 of 30, 17 of 20; 98.7%, 97.3% | 17 of 17; 27 of 30, 17 of 20; 99.0%, 97.5% |
| Equivalence with the patched synthesis, RTL | pass | rtl pass | equiv 6 of 6; rtl fails 5 of 6 (E10) |
| DRC, LVS | clean | pass | pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30) | SIGNOFF FAIL: rtl (30 passed) |

The Liberty models now come in pairs, a late and an early model for each
mode and corner with the 5% derates, and `make handoff-arcs` compares
both edges with flat timing (integration notes, Sections 2.2 and 2.4).
The comparison figures there come from run 13's database; the views of
release 1.1 pass the same comparison on all 48 edges (run 15).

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
| `make eco` | the ECO stage on the routed block in rounds of timing at three corners and edits (`flow/eco.sh`, flow variant `eco`), whose database sign-off and the hand-off read |
| `make signoff` | rebuilds to GDS and the ECO stage, runs `signoff run --release` and the own checks; `RECORD=1` first writes its rows of `runs/signoff.csv` in a run of its own |
| `make signoff-floor` | release 1.1: everything `make signoff` builds, then the patched copy (`make floor-src`), its synthesis, the functional ECO on release 1.0's ECO database and its closure rounds (`eco/floor.mk`, flow variant `floor`), `signoff run signoff/bbrx_floor.toml --release` and the own checks on the result; `RECORD=1` as for `make signoff` |
| `make floor-bench`, `make floor-mutants`, `make floor-coverage` | bench, mutants and coverage of the patched copy |
| `make handoff-floor`, `make handoff-checks-floor` | the hand-off views of release 1.1 and their checks, in `build/handoff-floor` |
| `make floor-image` | the picture of the ECO's new cells over the routed block of release 1.1 |
| `make handoff` | GDS, LEF, netlists, SPEF and stand-alone SDC at three corners, a late and an early Liberty model for both modes at three corners, the skew schedule report and the pin table, in `build/handoff` |
| `make handoff-checks` | reads the stand-alone SDC back in plain `sta` against the block's own port slacks (and shows that check failing on a planted budget), and compares both edges of the Liberty models with flat timing (and shows that check failing on a planted early model) |
| `make feed-points`, `make unit-image` | the sign-off feed points of the supply (committed in `signoff/bbrx.power.toml`), and the layout picture by unit |
| `make ci` | everything CI runs: bench, coverage and mutants, and the bench of the patched copy of release 1.1 (`make floor-bench`), beside the flow, which stops after global placement (`make global-place`), then the floorplan, scan shift and reset path checks, their `test-` targets and `signoff run --early` side by side on that database |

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

`signoff/pending` is empty. What stays open or unchecked is listed in the
integration notes, Section 9: the kit's extra DRC decks and density are
not run, the SRAMs are black boxes in DRC and LVS, and three mutants
survive that change no port under any input the specification allows
(`doc/verification.rst`, Section 7). Known weaknesses are listed in
`doc/design_review.rst` and `doc/verification.rst`.
