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

The design is **not signed off**. It is placed, not yet routed. The table
gives each target of the requirements against what has been measured.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, clk_core cycles a symbol | at most 144 | 143.28 | bench workload, signoff, f9efaad |
| Bench, 11 runs, exact LLRs against the model | pass | pass | signoff bench, f9efaad |
| Setup at the slow corner, placed, ideal clocks | within 5% of the period (-0.42 ns) | +0.626 ns clk_core (no scan flops yet) | runs/03, 10c725d |
| Hold at slow and fast | 0 | not measured (no clock tree yet) | |
| Insertion delay clk_core, clk_adc | 2.7 ns | not measured | |
| Skew outside scheduled groups | 0.6 ns, 0.5 ns | not measured | |
| Scheduled offsets after routing | within 0.15 ns | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| Outline | 4:1 | 4.000:1, die 4,142.88 x 1,035.72 um | runs/03, 10c725d |
| Starting utilization | 53% | 53.1% at the floorplan, 56% placed | runs/03, 10c725d |
| Planned size | 32,000 cells | 88,941 synthesized logic cells at WL 11 (planned size corrected) | runs/01, runs/03 |
| Signal layers | Metal2 to Metal5 | Metal2 to Metal5 | floorplan check, runs/03 |
| Grid layers | Metal5, TopMetal1 | Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs | floorplan check |
| Static IR drop | 2.5% a rail | not measured | |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30, 18 of 20 (open) | signoff mutants, 0363ad9 |
| Coverage | 90% lines and branches | 98.7% lines, 97.0% branches | signoff coverage, 0363ad9 |
| Sign-off | SIGNOFF PASS | lock, design, bench pass; mutants open; the rest not run | |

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

Open items stand in `signoff/pending`. The clock tree, routing, scan,
GDS and the full sign-off have not been run yet, so every target that needs
them is unmeasured.
