# Malchin-KCT

Malchin-KCT is the tap-wise Kalman channel tracker of a high-speed-train LTE/NR handset modem. It tracks the 2,048
channel taps of 64 links (4 carriers x 4 receive antennas x 4 layers, 32 taps each) with one scalar complex Kalman
filter per tap, predicting every tap on every symbol and updating it from the pilot IFFT's observations on pilot
symbols. It is one flat ASAP7 hard macro, `malchin_kct`, at 983.04 MHz, with eight 256 x 64 SRAMs that hold each
tap's state, covariance and Doppler class.

![Routed layout](runs/route.png)

The layout of release 1.4 (below): the eight SRAMs in four mirrored pairs along the north edge, the M8 and M9
supply straps across the die.

## Releases

A clone of the landed branch carries no tags, so each release is named by its commit.

| Release | Commit | Tag | Change | Signed by |
|---|---|---|---|---|
| 1.0 | f99fb75 | `v1.0` | first signed layout, scan chains as stitched | the clean run with `signoff run --release` at f99fb75; later `make signoff` from a fresh clone of 5effdb0, SIGNOFF PASS (`runs/closure.rst`) |
| 1.1 | 383f74b | `v1.1` | scan chains re-ordered by clock leaf, half the hold buffers | the re-order run (fresh clone of 8bf0ed6) with `--release` at 383f74b; the rebuild run from a fresh clone of d473245, SIGNOFF PASS (`runs/scan_reorder.rst`) |
| 1.2 | cd87f05 | `v1.2` | hold margin for flat timing: the ECO keeps `reg_clk` at or after `clk` at FF, repairs hold to 10 ps and allows 30 ps more on the `clk` to `reg_clk` crossings | the release run, `make signoff` from a fresh clone of 6fe644a, SIGNOFF PASS, with `--release` at cd87f05 (`runs/hold_margin.rst`) |
| 1.3 | c90a96a | `v1.3` | spare cells in the base layers; observations bound to their pass, so that stale ones are dropped; the flow takes the frozen outline | the frozen-outline run (fresh clone of 08240b9, scan enable stage of 46819c4), `signoff run --record` at 831fa4d and `--release` at c90a96a, both SIGNOFF PASS (`runs/frozen_outline.rst`) |
| 1.4 | 6c2cbbd | `v1.4` | an observation transferred at the first low edge of a one-edge core reset and offered again is stale, as after a longer reset | the release 1.4 run (fresh clone of 30f2db8), `signoff run --record` at c97a4d1 and `--release` at 6c2cbbd, both SIGNOFF PASS (`runs/release14.rst`) |

Release 1.3 adds spare cells to the base layers. Its plan is in the implementation plan (Floorplan, Spare cells),
its trials and candidate run in `runs/spares.rst`, and its results below.

A release is built again by `make signoff` on a clone at its commit. A whole run has taken from 2 h 24 min to
5 h 31 min on 8 threads, depending on the machine.

## Targets and results

Release 1.2 changes only the ECO stage of the flow. Its signed database comes from `make signoff` on a fresh clone
of commit 6fe644a with an empty `build` on 8 threads (the release run), which ran without a stop in 2 h 44 min.
Its views and record were committed beforehand from candidate 2, a run of the same flow on the release 1.1 route
(`runs/hold_margin.rst`), and its checkout was brought up to that commit (views and records only) before its
sign-off step. It ended with SIGNOFF PASS, 30 checks passed, with the views rebuilt equal (8 of 8) and the record
equal (18 of 18), and every own check passed. Every figure below is from the release run, and the release 1.1
figure is given where it moved.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.01725 ns, no negative slack | setup +9.9 ps at SS (release 1.1 +4.2), +187.4 ps TT, +264.7 ps FF | whole sign-off, release run |
| Hold, both modes | no negative slack | +11.3 ps SS, +10.8 ps TT, +8.5 ps FF (release 1.1 +6.9, +9.5, +2.9) | whole sign-off, release run |
| Hold margin for flat timing | no endpoint under 6 ps at SS, TT or FF in either mode | 0 at each corner and mode (release 1.1: 136 at FF); the shift mode's count covered only 271 of 7,230 flops, because its constraints then held `scan_en` high and stopped the clock at every clock gate | `scripts/hold_margin.tcl` at 6 ps, release run |
| Register clock | 2.0345 ns | met (the worst paths are on `clk`) | whole sign-off, release run |
| Clock pin slew at TT | at most 60 ps | 47.6 ps | whole sign-off, release run |
| Registers on port paths | within 30 ps of the mean arrival | 25.9 ps (release 1.1 25.5) | whole sign-off, release run |
| Static IR drop, workload activity, sources at the bumps | 3% per rail | VDD 1.64%, VSS 2.90% (bank 7 macro at 153.0, 112.4 um) | whole sign-off, release run |
| DRC, LVS, antennas | clean | DRC and LVS passed (no antenna rules in the kit) | whole sign-off, release run |
| Power, workload | none set | 46.2 mW, of which the SRAMs 34.0 mW (estimate) | whole sign-off, release run |
| Sustained rate | 1.0 cycle a tap | 2,048 cycles for 2,048 taps | bench `workload`, release run |
| Observation-to-estimate latency | at most 24 cycles | 18 cycles | bench `workload`, release run |
| Size | about 50,000 instances | 43,905 cells at synthesis, 47,958 placed standard cells (release 1.1 47,624) and 8 SRAMs (fill and taps left out) | whole sign-off, release run |
| Outline | die area at most 22,894 um2, aspect at most 1.3 | die 168.666 x 135.733 um (22,893.5 um2), core 164.592 x 131.490 um | whole sign-off and `scripts/check_utilization.py`, release run |
| Vt mix | SLVT at most 35% of cells | 5.3% on the signed database (release 1.1 5.4%) | `scripts/check_vt.py`, release run |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (29 of 30 in candidate 2's record run, below) | whole sign-off, release run |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.3% of branches | whole sign-off, release run |

The mutant figure can differ with the machine's speed and load. The check's own proof of a survivor has a budget of
about a minute. A `make signoff` from a fresh clone of 24b9ba8 on a slower machine found 28 of 30 and 19 of 20,
because there it did not settle mutants 15 and 23, and the release run found the same, while candidate 2's record
run proved both equivalent. The written arguments for 15, 23, 30 and 102 are in `runs/function.rst`.

Release 1.2 keeps at least 6 ps of hold slack at every endpoint (+8.5 ps at FF), and 47 ps or more on the `clk` to
`reg_clk` crossings, because a chip that times the block flat reads hold inside it worse than the block alone. Timed flat in a
small top with both clock pins' edges coinciding (`scripts/flat_hold.tcl`, `runs/flat_hold.rst`), the paths within
one clock lose nothing, the `reg_clk` to `clk` crossings gain, and the `clk` to `reg_clk` crossings lose 11.9 ps at
FF and 29.2 ps at SS. On the release run's database no endpoint inside the block falls under 6 ps in that top. The
cost is 333 more hold buffers (2,318 against 1,985), 34 um2 (0.5%) of cell area and 0.05% of wire, at equal power,
and SS setup moved from +4.2 to +9.9 ps on the same path (`runs/hold_margin.rst`).

What stays open: the ECO's route takes up every net instead of only the changed ones, because the incremental route
stopped on DRT-1231, and the `VSS` drop of 2.90% lies within 0.1 point of its limit. The chip must bring the edges
of `reg_clk` and `clk` to the block's pins together as the integration notes require. With `reg_clk` taken straight
from a divider's output while `clk` comes from the root, the divider's clock to output (42 ps at FF) makes the
`clk` to `reg_clk` crossings miss hold by up to 11.6 ps at FF in that top.

## Release 1.3: spare cells

![Spare clusters](runs/spares.png)

The base layers hold 40 clusters of spare cells on a grid of 8 x 5 over the standard-cell rows (highlighted above,
with the clock buffers of the spare flops), so that a later functional fix can be wired in metal alone. A cluster
holds two scan flops, 13 gates and a tie cell (`SDFHx1`, two `INVx2`, `INVx4`, `BUFx2`, `BUFx4`, two `NAND2x1`,
two `NOR2x1`, `AOI21x1`, `OAI21x1`, `XOR2x1`, `AO22x1` and `TIELOx1`, all LVT). The flow places them FIXED after
global placement, outside the port zones and the macro channel mouths, and keeps the gates from repair. Each spare
flop is clocked by the tree of the flops around it and is an element of a scan chain. `make views` lists every
spare (`views/malchin_kct_spares.csv`).

Release 1.3 also changes the RTL and the flow. The scheduler binds each observation to the pass of its symbol
while it is offered and drops it once that pass has ended, together with the observations that continue its
stream, so that a late, repeated or reordered observation before a long pilot gap, a late stream and observations
that an IFFT holds through a core reset are no longer taken as current or later (implementation plan,
Resynchronization). The flow takes the plan's outline instead of sizing the core from the synthesized area. The ECO applies the flow's don't-use list. The shift mode leaves
`scan_en` free, so that its paths are timed and every clock gate passes the clock, and the hold-margin script fails
on a register without a clock arrival. Each scan chain starts on the logic leaf nearest its segment's mean arrival,
and the ECO stage ends by making the scan enable's buffer chain before the `scan_out` ports SLVT, up to the port's
input buffer.

Status: released at c90a96a. The frozen-outline run (`runs/frozen_outline.rst`) is `make eco` from a fresh clone
of 08240b9 with an empty `build` on 8 threads, with the scan enable stage of 46819c4 applied to its ECO database by
`make eco-finish`, and the views and record at 831fa4d (no file that the flow reads before the ECO changed
between). `signoff run --record` at 831fa4d gave SIGNOFF PASS with 30 checks passed, and `signoff run --release`
at c90a96a, the record commit, gave SIGNOFF PASS with 31 checks passed and the record equal (18 of 18). Every own
check of `make signoff` passed on that database, each run on its own, and `make signoff` as one command has not
been run on this release. The views and `runs/signoff.csv` at c90a96a come from this run. The first release 1.3
run (`runs/release13.rst`) signed open, with a `VDD` drop of 6.77% and a die of 23,043 um2 from an outline that
followed the synthesized area.

| Target | Limit | Frozen-outline run |
|---|---|---|
| Core clock at SS | no negative slack | setup +11.0 ps at SS, +239.3 ps TT, +300.2 ps FF |
| Hold, both modes | no negative slack | +11.7 ps SS, +15.4 ps TT, +7.9 ps FF |
| Hold margin for flat timing | no endpoint under 6 ps at SS, TT or FF in either mode | 0 at each, with 7,286 of 7,286 registers timed |
| Shift mode, `scan_en` to `scan_out` | no negative slack | +13.2 ps at SS |
| Clock pin slew, registers on port paths | at most 60 ps at TT; within 30 ps of the mean arrival | met (clocks check); figures not read out |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 2.90% |
| Outline | die area at most 22,894 um2, aspect at most 1.3 | die 168.666 x 135.733 um (22,893.5 um2), core 164.592 x 131.490 um, aspect 1.24 |
| Power, workload | none set | 46.6 mW |
| Latency, rate | at most 24 cycles, 1.0 cycle a tap | 18 cycles, 2,048 cycles for 2,048 taps |
| Size | about 50,000 instances | 45,092 cells at synthesis, 50,086 standard cells placed and 8 SRAMs |
| Vt mix | SLVT at most 35% | 9.5% |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 19 of 20; 99.1% of lines, 98.4% of branches |

## Release 1.4: one-edge core reset

Release 1.4 changes one line of the observation input. A transfer at the edge at which `rst_n` is first sampled
low is discarded, and the observation that the IFFT offers again after it now counts as the same offer, so it is
stale and is dropped at the first pilot pass with the rest of its stream, whatever the length of the reset
(implementation plan, Resynchronization; interface manual, Requests that meet). The bench case `reset_edge` holds
two core resets of one edge at a transfer, and fails on the RTL before the change (`runs/function.rst`). The change
was laid out by a new run of the release 1.3 flow from synthesis, not in metal on the spare cells, so the spares
stay unused and no ECO script or patch was written for it.

Status: released at 6c2cbbd. The release 1.4 run (`runs/release14.rst`) is `make eco` from a fresh clone of 30f2db8
with an empty `build` on 8 threads (2 h 34 min), with the views written by `make views-only` and committed at
c97a4d1. `signoff run --record` at c97a4d1 gave SIGNOFF PASS with 30 checks passed, and `signoff run --release` at
6c2cbbd, the record commit, gave SIGNOFF PASS with 31 checks passed and the record equal (18 of 18).
Every own check of `make signoff` passed on that database, each run on its own. The views in the tree and
`runs/signoff.csv` come from this run.

| Target | Limit | Release 1.4 run |
|---|---|---|
| Core clock at SS | no negative slack | setup +4.7 ps at SS, +214.0 ps TT, +284.9 ps FF |
| Hold, both modes | no negative slack | +11.1 ps SS, +14.9 ps TT, +8.1 ps FF |
| Hold margin for flat timing | no endpoint under 6 ps at SS, TT or FF in either mode | 0 at each, with 7,286 of 7,286 registers timed |
| Shift mode, `scan_en` to `scan_out` | no negative slack | +370.0 ps at SS |
| Clock pin slew at TT | at most 60 ps | 52.1 ps |
| Registers on port paths | within 30 ps of the mean arrival | 21.1 ps (`clk`, SS), 13.1 ps (`reg_clk`, SS) |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 2.90% |
| Outline | die area at most 22,894 um2, aspect at most 1.3 | die 168.666 x 135.733 um (22,893.5 um2), core 164.592 x 131.490 um, aspect 1.24 |
| Power, workload | none set | 46.6 mW |
| Latency, rate | at most 24 cycles, 1.0 cycle a tap | 18 cycles, 2,048 cycles for 2,048 taps |
| Size | about 50,000 instances | 44,937 cells at synthesis, 50,354 standard cells placed and 8 SRAMs |
| Vt mix | SLVT at most 35% | 7.5% |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20; 99.1% of lines, 98.4% of branches |

## RTL freeze

The RTL is frozen. The plan's outline is a die of 168.666 x 135.733 um with a core of 164.592 x 131.490 um (aspect
ratio 1.25). The flow sets it through `DIE_AREA` and `CORE_AREA` whatever the synthesized area, and
`scripts/check_utilization.py` and `scripts/check_floorplan.py` fail on any other die or core. A later RTL change
needs a reason from a report, a review or a failing test, and is listed with that reason in the run record.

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
placement with its gates, the floorplan check and the hold-margin script's register coverage in both modes,
`signoff run --early` on the placed database, the Vt share, utilization, and the scan shift simulation. Each of
the four-state, Vt, outline, floorplan and coverage checks is also run once on a bad input and must fail with its
own message: the outline checks on release 1.3's first die of 169.218 x 136.174 um, the floorplan check on a macro
out of its row, a missing spare and a don't-use delay cell on the scan enable, and the coverage check on a shift
mode that holds `scan_en` high.

The whole flow and sign-off, from a clean checkout to the GDS:

    make signoff

It runs every stage (`synth floorplan place cts grt route`), the ECO stage on the routed database (`make eco`:
extraction in a session of its own, the `reg_clk` balance, sizing and hold repair on extracted parasitics with the
flow's don't-use list, a detailed route of every net within its kept guides, and the SLVT stages of the scan
enable before each `scan_out` port, which `make eco-finish` runs again with fill and the final report on an ECO
database), fill and the final report in the flow variant `eco`, whose
final database is the signed one. It then writes the hand-off views (`make views`: LEF, Liberty at SS and FF, an
SDC for each mode and corner, the chain definitions, netlist, SPEF and GDS in `build/views`, each timed view from
a session of one corner) and reads them back (`scripts/check_views.sh`), runs `signoff run
signoff/malchin_kct.toml` whole, and then the project's own checks: elaboration over the legal `TAPS`, the 28-tap
workload, the four-state check, the scan shift simulation on the signed netlist, the views' negative cases
(`tests/views/run.sh`), the Vt share, the outline and the floorplan check on the signed database, the hold margin
at 6 ps at SS, TT and FF in both modes (`make hold-margin`), and a comparison of every spare cell of the signed
database with the routed database before the ECO (`scripts/write_spares.py --same-as`). It takes 2.5 to 5.5 hours on
8 threads, most of it in the two detailed routes.

`scripts/hold_margin.tcl` counts the endpoints whose hold slack lies under a bound at one corner and in one mode
on the signed database, and splits each into clock skew and data path (its header gives the variables). It prints
how many registers it times and fails when any register has no clock arrival. `make hold-margin` runs it at the
six corners and modes and fails unless every register is timed and each count is 0 at 6 ps. One corner by hand:

    HOLD_MARGIN_ODB=build/flow/results/asap7/malchin_kct/eco/6_final.odb \
      HOLD_MARGIN_SPEF=build/flow/results/asap7/malchin_kct/eco/6_final.spef \
      HOLD_MARGIN_CORNER=FF HOLD_MARGIN_MODE=func HOLD_MARGIN_BOUND_PS=6 \
      openroad -no_splash -exit -threads 4 scripts/hold_margin.tcl

`scripts/flat_hold.tcl` times the block alone and inside a small generated top (`scripts/flat_top.py`,
`scripts/flat_top.sdc`) at one corner and reports the hold slack lost by each endpoint, by path class:

    FLAT_HOLD_NETLIST=6_final.v FLAT_HOLD_SPEF=6_final.spef FLAT_HOLD_CORNER=FF \
      [FLAT_HOLD_OUT=build/flat_hold] sta -no_splash -exit scripts/flat_hold.tcl

It runs three sta sessions of 4 threads in turn and writes `FF.summary.txt` in the output folder
(`runs/flat_hold.rst`). It is a report and judges nothing.

The spare cells are listed from a database, with their counts, area and reach, by

    openroad -no_splash -python -exit scripts/write_spares.py DB.odb [--list FILE] [--figures] [--same-as START.odb]

and `make spare-trial` adds the spare clusters to a copy of the signed database in free sites, as the flow variant
`spare_trial`, for trying sign-off's netlist checks on them (`runs/spares.rst`).

`make images` and `make images-final` save the placed and signed pictures (they need `xvfb-run`). Test vectors
are regenerated with `python3 model/gen_cases.py`. `tests/formal/mutant30/run.sh` runs the proof of mutant 30
(`runs/function.rst`).
