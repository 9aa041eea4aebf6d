# Okahandja-PRX

Okahandja-PRX is the receive synchronizer of a broadband powerline modem, a
70-pad chip in IHP SG13G2 at 120 MHz. It takes 12-bit samples from the analog
front end at 25 MS/s, finds frames with a preamble correlator, recovers the
sample clock with a cubic interpolator, transforms each OFDM symbol with a
1,024-point FFT, estimates the channel per carrier, and sends every active
carrier, rotated by the conjugate of its channel estimate, to the host modem
processor. The host configures it in-band on the same link. The chip is one
flat level, `prx_chip`, with about 64,000 cells and nine single-port SRAMs.

![Routed chip, run r22](doc/images/routed.png)

## Targets and results

The design is not signed off, for supply EM and the trunk width. Run r22 is
the closure build: the chip built from synthesis to GDS with seal ring and
fill (r19, from an empty build folder), with one more fix at the final stage
and its whole sign-off, which printed `SIGNOFF OPEN prx_chip (not signed
off): 29 passed; open: routing`. The only open item is the routing check's
'tool:' row for the bond pads' TopMetal2. r20, a second build from an empty
build folder in a clean clone, gave byte-identical routed and final
databases. Of the project's own checks, reset states, scan shift, clock
insertion and scan hold pass, and supply EM (VSS rail ends at the east pad
feed at 119% of their bound) and trunk width (1 of 172 segments at minimum)
fail. Every miss stands in `signoff/pending` with its figure and cause. The
figures below come from r22 (`runs/r22_closure_rebuild.rst`: stages through
the ECO from commits 876d017 and 63b5582, the final stage from 3be75cc, the
sign-off from ad1326d; RTL `688db5b6e6b2`). No single `make signoff` has yet
run at one commit from an empty build folder to this verdict.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.165 ns at sign-off in func and capture (estimator pass, `product_add` into `u_pass.y_re_d[12]`); +0.30 ns placed, +0.281 ns at global route after repair | r22 |
| Hold, every mode and corner | >= 0 | +0.030 ns at the fast corner, every mode | r22 |
| Scan shift at 20 MHz | setup and hold >= 0 in shift | setup +18.355 ns; scan-in hold of each chain's first flop +0.043 ns at fast, +0.494 ns at slow | r22, `make scan-hold` |
| Throughput, guard 246 | at most 6,100 cycles a symbol | 6,096 | chip bench `workload`, sign-off bench check |
| Core clock insertion from the pad | at most 3.5 ns | 2.470 to 3.217 ns at slow with the sign-off extraction | r22, own check |
| Slew, capacitance, fanout | within the Liberty limits | met (the output pads' 10 pF board load is judged by their tables) | r22 |
| Clock slew at typical | at most 150 ps | met, 131.9 ps at worst | r22 |
| Utilization, SRAMs counted | 53% | 53.1% at the floorplan, 62.6% after the tree and repair | r22 |
| Die | sized by the pad ring, at most 6,682,225 um2 | 2,585 um square | pad-order table |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (TopMetal1 and TopMetal2 wire length 0 um) | r22 |
| Power at the peak windows | reported | 107.9 mW in FFT passes 2 to 10, 87.9 mW around an estimator pass | r22 |
| Static IR drop at peak power | at most 1.6% per rail | FFT window: VDD 0.40%, VSS 0.48%; estimator window: VDD 0.39%, VSS 0.47% | r22 |
| Supply EM at 1.25 times peak | under 80% of half the LEF limit | not met: Metal1 rail ends on VSS at the core's east edge, beside the east VSS pad's feed (x 2191.6 to 2197.9 um, y 1156 to 1225 um), at up to 119% of that bound in the FFT window; VDD at most 75% in the FFT window and 69% in the estimator window; straps, via arrays and pad connections under 75% | r22, own check |
| Core clock trunk width | at least twice minimum | 171 of 172 segments; the Metal2 access of `core_clk_balance_1_0_2_net23537` at its driver stays at minimum, with `net16019` 0.356 um from it | r22, own check |
| DRC and LVS | clean | met: DRC with the density rules (0 markers), and LVS, pass | r22 |
| Line and branch coverage | at least 90% | 98.9%, 96.6% | CI function check |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | CI function check |
| Cells | 64,000 planned in the limits | 64,134 after synthesis | r22 |

## RTL freeze and known limits

The RTL is frozen at the commit that sized the register reset values for
`CORR_TAPS` = 32. The core outline is fixed at 1,800.5 um square at 53.0%
utilization with the SRAMs counted, and the die at 2,585 um square (6.68 mm²).
An RTL change after the freeze needs a reason from a report, a review or a
failing test.

These weaknesses are known and listed where they are tested:

- The sample-offset loop pulls in up to about 90 ppm between transmitter and
  receiver clocks. At 200 ppm the first data symbol is already too far off for
  the quadrant decision (`doc/units/estimator.rst`, `tests/offset_loop.py`).
- A link or datapath reset that cuts a packet during its last 32 words, after
  they entered the output FIFO, is not reported as a truncation
  (`doc/units/host_link.rst`).
- One mutant survives that no input reaches, a lost reset on a register that
  is rewritten before every read (`doc/verification.rst`).
- Sign-off power and IR run on two peak windows of the workload, inside FFT
  passes 2 to 10 and around an estimator pass (`make signoff` runs the second
  with `-D window=est`), and the EM script reads the currents of both.

## Running it

The test command is `make ci`. It runs the unit testbenches, the sign-off
command on the sources, the chip testbench, coverage and mutants, the flow
through global placement with the floorplan and scan checks, the early
constraint check on the placed database once its scan chains are stitched,
and the self-tests of the project's own checks. `make signoff` builds every stage from a clean checkout to GDS and
runs the whole sign-off, power and IR over the second window, and the
project's own checks and the scan hold report; it takes hours. After
detailed routing, the ECO stage (`flow/eco.tcl`) upsizes drivers for slew,
load and setup and adds hold buffers against the sign-off command's own
extraction of the routed database, leaving the clock trees alone, and routes
the touched nets and the ruled trunk nets again. It then widens the trunk's
pin access to the rule's width, routes again any signal net that keeps a
stub narrow, and routes afresh any trunk net that this leaves in pieces. The
final stage fills gaps under the spacing rule between shapes of one supply
net on TopMetal1 and TopMetal2. `make views` builds the
hand-off views from a finished layout and its sign-off run, and
`make views-check` reads them back (`doc/integration.rst`).

The `routing:top_layer` item stays open as a 'tool:' row: the
sign-off command names the 50 pad nets, whose only shapes above Metal5 are
the bond pads' own TopMetal2 connections, while its own figures for signal
wiring on TopMetal1 and TopMetal2 (`wire_length_TopMetal1_um`,
`wire_length_TopMetal2_um`) read 0 um, and those figures stand in for the
item. It was tried again with sign-off 1.6d, on r17's layout and in r22, and
named the same 50 nets at their bond pads.

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result and is never changed by the project), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3 with NumPy. The kit is IHP SG13G2 under `$PDK_ROOT`, and
OpenROAD-flow-scripts under `$FLOW_HOME` provides the platform files that the
flow reads. `scripts/install_tools.sh` installs what a package registry
serves and stops on anything else.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prx_chip` is the top |
| `tb/`, `tests/` | Chip testbench, unit testbenches, generated cases in `tests/cases/` |
| `model/prx_model/` | Bit-exact reference model and the transmitter that makes the stimulus |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's own |
| `flow/` | One script per stage, from synthesis to GDS |
| `scripts/` | The project's own checks and the CI runner |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | Run table and a record of each run that decided something |
