# Malchin-KCT

Malchin-KCT is the tap-wise Kalman channel tracker of a high-speed-train LTE/NR handset modem. It tracks the 2,048
channel taps of 64 links (4 carriers x 4 receive antennas x 4 layers, 32 taps each) with one scalar complex Kalman
filter per tap, predicting every tap on every symbol and updating it from the pilot IFFT's observations on pilot
symbols. It is one flat ASAP7 hard macro, `malchin_kct`, at 983.04 MHz, with eight 256 x 64 SRAMs that hold each
tap's state, covariance and Doppler class.

![Routed layout](runs/route.png)

The routed design of the second pass (the eight SRAMs in four mirrored pairs along the north edge, the M8 and M9
supply straps across the whole die).

## Targets and results

The design is not signed off. The whole sign-off run on the routed second pass (flow of commit 77ea94b) ends
SIGNOFF OPEN: 26 checks pass and three are open, a small setup and hold miss, the clock pin slew of three
registers, and the drop on VSS at the north-east macro. Each miss stands in `signoff/pending` with its figure, and
`runs/signoff.rst` records the runs and their causes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.01725 ns, no negative slack | routed: setup -16.7 ps (6 of 15,021 endpoints, TNS -42.1 ps) | whole sign-off, second pass, flow of 77ea94b |
| Hold in both modes at SS, TT and FF | no negative slack | -10.4 ps SS, -10.0 ps TT, -11.2 ps FF | whole sign-off, second pass |
| Register clock | 2.0345 ns | met (the worst paths are on `clk`) | whole sign-off, second pass |
| Clock pin slew at TT | at most 60 ps | 144.9 ps on 3 of 7,155 pins | whole sign-off, second pass |
| Static IR drop, workload activity, sources at the bumps | 3% per rail | VDD passed, VSS 3.50% | whole sign-off, second pass |
| DRC, LVS, antennas | clean | DRC and LVS passed (no antenna rules in the kit) | whole sign-off, second pass |
| Power, workload | none set | 46.2 mW | whole sign-off, second pass |
| Sustained rate | 1.0 cycle a tap | 2,048 cycles for 2,048 taps | bench `workload`, commit 79252c4 |
| Observation-to-estimate latency | at most 24 cycles | 18 cycles | bench `workload`, commit 79252c4 |
| Size | about 50,000 instances | 43,905 cells at synthesis, 50,780 routed (fill and taps left out) | `make synth` and the routed database, second pass |
| Outline | rectangle, aspect at most 1.3, 56% starting utilization | die 168.666 x 135.733 um, core 164.592 x 131.490 um (1.25), 56.45% at the floorplan | `scripts/check_utilization.py`, second pass |
| Vt mix | SLVT at most 35% of cells | 9.5% | `scripts/check_vt.py`, second pass |
| Mutants | 26 of 30, 14 of 20 in control | passed | whole sign-off, second pass |
| Coverage | 90% of lines and branches | passed | whole sign-off, second pass |

## RTL freeze

The RTL is frozen from this round on. The outline is fixed: a die of 168.666 x 135.733 um with a core of
164.592 x 131.490 um (aspect ratio 1.25), set by a starting utilization of 56% and read as 56.45% on the
floorplan of the second pass. A later RTL change needs a reason from a report, a review or a failing test, and is
listed with that reason in the run record.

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
`read_slang`, OpenSTA, Verilator, Icarus Verilog and Python 3. The layout pictures need `xvfb-run` (Debian's
`xvfb`).

## Commands

The landing checks, which CI runs:

    bash tests/run_all.sh

They run `signoff run signoff/malchin_kct.toml --only lock,design,bench,coverage,mutants`, the model's self-test,
elaboration at 24 to 40 taps, a 28-tap workload, a four-state check after reset, the unit tests, the flow through
placement with its gates and the floorplan check, `signoff run --early` on the placed database, the Vt share,
utilization, and the scan shift simulation. Each of the four-state, Vt and outline checks is also run once on a
bad input and must fail with its own message.

The whole flow and sign-off, from a clean checkout to the GDS:

    make signoff

It runs every stage (`synth floorplan place cts grt route final`), writes the hand-off views (`make views`: a
Liberty view for each corner, each from a session of its own, the LEF, netlist, SPEF, SDC and GDS in
`build/views`), runs `signoff run signoff/malchin_kct.toml` whole, and then the project's own checks on the
routed database: elaboration over the legal `TAPS`, the 28-tap workload, the four-state check, the scan shift
simulation on the routed netlist, the Vt share, the outline and the floorplan check. It takes about two hours on
8 threads, most of it in detailed routing.

`make eco` runs the ECO stage (extraction in a session of its own, the `reg_clk` balance and timing repair on
extracted parasitics, and an incremental detailed route) in the flow variant `eco`. On this design its detailed
route still stops with `DRT-1231`, so `make signoff` does not use it. `make images` and `make images-final` save
the placed and routed pictures. Test vectors are regenerated with `python3 model/gen_cases.py`.
