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

The design is **not signed off**: the whole sign-off run ends SIGNOFF OPEN,
with every check passed but the mutant bar (25 of 30 caught, bar 26), which
stands in `signoff/pending`. `make signoff` from a clean checkout built it
to GDS (run 10), the ECO stage made the last fixes on the routed block
(run 11, specification, Section 8.7), and sign-off and the own checks ran
on the result. The RTL was frozen, with the outline, at commit 5974807;
the changes after the freeze, each with its reason, and the kept outline
are in the specification, Section 8.1. The table gives each target of the
requirements against the latest measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, clk_core cycles a symbol | at most 144 | 143.28 | bench workload, runs/11 |
| Bench, 12 runs, exact LLRs against the model | pass | 17 of 17 items; gatesim 24 of 24 on both netlists | runs/11 |
| Setup at the slow corner, extracted, 5% derates | 0 ns | +0.408 ns func, +17.12 ns shift | runs/11 |
| Hold at slow and fast, both modes | 0 ns | +0.090 ns slow, +0.021 ns fast (func and shift) | runs/11 |
| RTL against the final netlist (rtl, equiv) | pass | both pass; 14 of 42,742 rtl points rest on 20,000 random cycles | runs/11 |
| clk_core insertion delay, offsets included | 2.7 ns | 2.034 ns slow, 1.290 typical, 0.886 fast | runs/11 |
| clk_core skew outside scheduled groups | 0.6 ns | 0.417 ns slow, 0.263 typical, 0.190 fast | runs/11 |
| clk_adc insertion delay and skew | 2.7 ns, 0.5 ns | 1.661 ns and 0.415 ns slow | runs/11 |
| Scheduled offsets after routing | within 0.15 ns | adc_capture +0.504 to +0.524 ns for +0.49 (slow); sram_read -0.679 to -0.462 ns for -0.60 (slow), -0.435 to -0.298 for -0.38 (typical), -0.301 to -0.210 for -0.27 (fast) | runs/11 |
| Hold buffers | under 8% of cell area | 0.63% (693 cells) | runs/11 |
| Outline | 4:1 | 4,309.44 x 1,077.30 um, 4.000:1, frozen | specification 8.1 |
| Starting utilization | 53% | 53.2% at the floorplan | runs/10 |
| Planned size | 32,000 cells (ceiling 96,000 logic cells) | 89,300 logic cells at WL 11; planned size corrected | specification 8.1, runs/11 |
| Signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1; no TopMetal2 | Metal2 to Metal5; TopMetal1 straps and pins, Metal5 over the SRAMs; routing and grid pass | runs/11 |
| Static IR drop | 2.5% a rail | 0.10% at the 571 feed points of each rail, 170.8 mW | runs/11 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical 19 of 19, clocks 13 of 13 | runs/11 |
| Scan | six chains, balanced, shift through all | 2,172 or 2,171 flops a chain; shift passes on the final netlist | runs/11 |
| Four-state, no control output unknown after reset | pass | pass on the final netlist | runs/11 |
| Coverage | 90% lines and branches | 98.7% lines, 97.0% branches | runs/11 |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 (open), 17 of 20 | runs/11 |
| DRC, LVS | clean | DRC with the kit's main decks: no marker, density not checked; LVS passes (kit SRAMs as black boxes). The extra decks are not run (see below) | runs/11 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, mutants open | runs/11 |

The kit's extra DRC decks are left out (`[decks] extra_rules = false` in
`signoff/bbrx.toml`), as sign-off leaves them out of a release for a block
of over 10,000 cells; on run 08's layout two of their six parts had not
ended after 2 h 40 min. They are not run and not judged. The lock check
was N/A in the clean clone, which has no lock folder beside it;
`signoff lock` in the working tree printed LOCK PASS.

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
| `make eco` | the ECO stage on the routed block (`flow/eco.tcl`, flow variant `eco`), whose database sign-off and the hand-off read |
| `make signoff` | rebuilds to GDS and the ECO stage, runs `signoff run` and the own checks; `RECORD=--record` writes `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty for both modes at three corners, SDC and the skew schedule report, in `build/handoff` |
| `make feed-points`, `make final-image` | the sign-off feed points of the supply (committed in `signoff/bbrx.power.toml`), and the layout picture |
| `make ci` | everything CI runs: bench, coverage and mutants beside the flow, which stops after global placement (`make global-place`), then the floorplan, scan shift and reset path checks, their `test-` targets and `signoff run --early` side by side on that database |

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

`signoff/pending` holds one row: the mutant bar. Of the five survivors
over all modules, four change no port under any input that the
specification allows and the fifth changes only an access time that it
does not give; the proofs that would set them aside do not finish on this
design (`doc/verification.rst`, Section 7). `make handoff` has written
every view of the database of run 11. Known weaknesses are listed in
`doc/design_review.rst` and `doc/verification.rst`.
