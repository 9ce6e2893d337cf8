# Malchin-KCT

Malchin-KCT is the tap-wise Kalman channel tracker of a high-speed-train LTE/NR handset modem. It tracks the 2,048
channel taps of 64 links (4 carriers x 4 receive antennas x 4 layers, 32 taps each) with one scalar complex Kalman
filter per tap, predicting every tap on every symbol and updating it from the pilot IFFT's observations on pilot
symbols. It is one flat ASAP7 hard macro, `malchin_kct`, at 983.04 MHz, with eight 256 x 64 SRAMs that hold each
tap's state, covariance and Doppler class.

![Routed layout](runs/route.png)

The signed layout of the re-order run: the eight SRAMs in four mirrored pairs along the north edge, the M8 and M9
supply straps across the die.

## Targets and results

Release 1.1 is the commit tagged `v1.1`. It adds one change to release 1.0: the scan chains are re-ordered by
clock leaf once the clock tree is built (`SCAN_REORDER`), which halves the hold buffers. Its signed database comes
from `make signoff` on a fresh clone of commit 8bf0ed6 with an empty `build` on 8 threads (the re-order run), which
ran without a stop. That run's own verdict was SIGNOFF FAIL on two checks that compare with files committed from
release 1.0: `rebuilt` (7 of the 8 views change with the chain order and the clock arrivals) and `record` (the
routed wire grew 6.9%). Every other check and every own check passed. Its views were then committed, `signoff run
signoff/malchin_kct.toml --record` on its database wrote `runs/signoff.csv` with SIGNOFF PASS, and `signoff run
signoff/malchin_kct.toml --release` at `v1.1` gave SIGNOFF PASS with 30 checks passed (`runs/scan_reorder.rst`).
The release 1.1 database was then rebuilt by `make signoff` from a fresh clone of commit d473245 (the same flow,
with the chain file written by one shared procedure) with an empty `build` on 8 threads, in 2 h 24 min without a
stop (the rebuild run). It ended with SIGNOFF PASS, 30 checks passed, against the committed views (8 of 8 equal)
and record (18 of 18), and every own check passed; each figure below equals the rebuild run's.

Release 1.0 (tag `v1.0`) keeps the chains as stitched. Its clean run and a later `make signoff` from a fresh clone
of 5effdb0, which ran without a stop in 2 h 42 min and ended with SIGNOFF PASS and every own check passed, are in
`runs/closure.rst`. Every figure below is from the re-order run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.01725 ns, no negative slack | setup +4.2 ps at SS, +185.8 ps TT, +263.2 ps FF | whole sign-off, re-order run |
| Hold, both modes | no negative slack | +6.9 ps SS, +9.5 ps TT, +2.9 ps FF | whole sign-off, re-order run |
| Register clock | 2.0345 ns | met (the worst paths are on `clk`) | whole sign-off, re-order run |
| Clock pin slew at TT | at most 60 ps | 47.6 ps | whole sign-off, re-order run |
| Registers on port paths | within 30 ps of the mean arrival | 25.5 ps | whole sign-off, re-order run |
| Static IR drop, workload activity, sources at the bumps | 3% per rail | VDD 1.64%, VSS 2.90% (bank 7 macro at 153.0, 112.4 um) | whole sign-off, re-order run |
| DRC, LVS, antennas | clean | DRC and LVS passed (no antenna rules in the kit) | whole sign-off, re-order run |
| Power, workload | none set | 46.2 mW, of which the SRAMs 34.0 mW (estimate) | whole sign-off, re-order run |
| Sustained rate | 1.0 cycle a tap | 2,048 cycles for 2,048 taps | bench `workload`, re-order run |
| Observation-to-estimate latency | at most 24 cycles | 18 cycles | bench `workload`, re-order run |
| Size | about 50,000 instances | 43,905 cells at synthesis, 47,624 placed standard cells and 8 SRAMs (fill and taps left out) | whole sign-off, re-order run |
| Outline | die area at most 22,894 um2, aspect at most 1.3 | die 168.666 x 135.733 um (22,893.5 um2), core 164.592 x 131.490 um | whole sign-off and `scripts/check_utilization.py`, re-order run |
| Vt mix | SLVT at most 35% of cells | 5.4% on the signed database | `scripts/check_vt.py`, re-order run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | whole sign-off, re-order run |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.3% of branches | whole sign-off, re-order run |

The four classes that the second pass left open (setup, hold on two port paths, the clock slew of three bank 4
registers, the drop on `VSS`) are closed at their causes, as `runs/closure.rst` records. The hold buffers fell from
3,925 to 1,911 with the chain re-order (`runs/scan_reorder.rst`), for 6.9% more routed wire and less slack margin
(SS setup +4.2 ps, FF hold +2.9 ps). What stays open: the ECO's route takes up every net instead of only the
changed ones, because the incremental route stopped on DRT-1231, and the `VSS` drop of 2.90% lies within 0.1 point
of its limit. The FF hold margin of 2.9 ps is smaller than the 4 to 6 ps by which flat timing at a top level has
been seen to read hold inside a block worse than the block alone (`signoff help closing`); flat
timing of this block inside a chip was not run; 136 endpoints lie under 6 ps of hold slack at FF, none at SS or
TT (`scripts/hold_margin.tcl`, rebuild run).

## RTL freeze

The RTL is frozen. The outline is fixed: a die of 168.666 x 135.733 um with a core of 164.592 x 131.490 um (aspect
ratio 1.25), set by a starting utilization of 56%. A later RTL change needs a reason from a report, a review or a
failing test, and is listed with that reason in the run record.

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
| `scripts/` | the project's own checks (floorplan, flow gates, Vt share, utilization, bump sites) and reports (hold census, hold margin) |
| `signoff/` | the sign-off configuration, with the locked limits of the specification |
| `views/` | the hand-off views of the signed database, written by `make views` |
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

It runs every stage (`synth floorplan place cts grt route`), the ECO stage on the routed database (`make eco`:
extraction in a session of its own, the `reg_clk` balance, sizing and hold repair on extracted parasitics, and a
detailed route of every net within its kept guides), fill and the final report in the flow variant `eco`, whose
final database is the signed one. It then writes the hand-off views (`make views`: LEF, Liberty at SS and FF, an
SDC for each mode and corner, the chain definitions, netlist, SPEF and GDS in `build/views`, each timed view from
a session of one corner) and reads them back (`scripts/check_views.sh`), runs `signoff run
signoff/malchin_kct.toml` whole, and then the project's own checks: elaboration over the legal `TAPS`, the 28-tap
workload, the four-state check, the scan shift simulation on the signed netlist, the views' negative cases
(`tests/views/run.sh`), the Vt share, the outline and the floorplan check on the signed database. It takes about
three hours on 8 threads, most of it in the two detailed routes.

`scripts/hold_margin.tcl` counts the endpoints whose hold slack lies under a bound at one corner on the signed
database (its header gives the variables); it is a report and judges nothing.

`scripts/flat_hold.tcl` times the block alone and inside a small generated top (`scripts/flat_top.py`,
`scripts/flat_top.sdc`) at one corner and reports the hold slack lost by each endpoint, by path class:

    FLAT_HOLD_NETLIST=6_final.v FLAT_HOLD_SPEF=6_final.spef FLAT_HOLD_CORNER=FF \
      [FLAT_HOLD_OUT=build/flat_hold] sta -no_splash -exit scripts/flat_hold.tcl

It runs three sta sessions of 4 threads in turn and writes `FF.summary.txt` in the output folder
(`runs/flat_hold.rst`). It is a report and judges nothing.

`make images` and `make images-final` save the placed and signed pictures (they need `xvfb-run`). Test vectors
are regenerated with `python3 model/gen_cases.py`. `tests/formal/mutant30/run.sh` runs the proof of mutant 30
(`runs/function.rst`).
