# Malchin-KCT

Malchin-KCT is the tap-wise Kalman channel tracker of a high-speed-train LTE/NR handset modem. It tracks the 2,048
channel taps of 64 links (4 carriers x 4 receive antennas x 4 layers, 32 taps each) with one scalar complex Kalman
filter per tap, predicting every tap on every symbol and updating it from the pilot IFFT's observations on pilot
symbols. It is one flat ASAP7 hard macro, `malchin_kct`, at 983.04 MHz, with eight 256 x 64 SRAMs that hold each
tap's state, covariance and Doppler class.

![Placed layout](runs/place.png)

The placed design (cells in grey, the eight SRAMs in four mirrored pairs along the north edge).

## Targets and results

The design is not signed off. The flow reaches a placed database; clock trees, routing and the whole sign-off run
are the open work.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.01725 ns, WNS >= 0 | placed, ideal clocks: WNS -34.3 ps, TNS -85.0 ps (3 endpoints) | `make place`, commit 5c364f3 |
| Register clock | 2.0345 ns | placed: WNS +126 ps | `make place`, commit 5c364f3 |
| Sustained rate | 1.0 cycle a tap | 2,048 cycles for 2,048 taps | bench `workload`, commit 79252c4 |
| Observation-to-estimate latency | at most 24 cycles | 18 cycles | bench `workload`, commit 79252c4 |
| Size | about 50,000 instances | 43,913 cells at synthesis | `make synth`, commit 5c364f3 |
| Outline | rectangle, aspect at most 1.3, 56% starting utilization | core 164.59 x 131.49 um (1.25), 56.4% after taps | `make floorplan`, commit 5c364f3 |
| Vt mix | SLVT at most 35% of cells | 9.5% | `scripts/check_vt.py`, commit 5c364f3 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 79252c4 |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, commit 79252c4 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Setup and hold in both modes at SS, TT, FF | no negative slack | not run (no clock tree yet) | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the implementation plan, the interface manual, the design review table, the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file, top `malchin_kct` |
| `sim/` | the project's behavioural model of the SRAM macro |
| `model/` | the bit-exact Python reference model and the generator of the test vectors |
| `tb/` | the self-checking testbench |
| `tests/` | generated test vectors (`tests/cases`) and the project's own tests |
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | the OpenROAD-flow-scripts configuration and the project's hooks |
| `scripts/` | the project's own checks (floorplan, flow gates, Vt share, utilization, bump sites) |
| `signoff/` | the sign-off configuration, with the locked limits of the specification |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs
the design off. It also needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog and Python 3.

## Commands

The landing checks, which CI runs:

    bash tests/run_all.sh

They run `signoff run signoff/malchin_kct.toml --only lock,design,bench,coverage,mutants`, the model's self-test,
elaboration at 24 to 40 taps, a 28-tap workload, a four-state check after reset, the unit tests, the flow through
placement with its gates and the floorplan check, `signoff run --early` on the placed database, the Vt share,
utilization, and the scan shift simulation.

Other targets: `make synth`, `make floorplan`, `make place`. Test vectors are regenerated with
`python3 model/gen_cases.py`.
