# Okahandja-PRX

Okahandja-PRX is the receive synchronizer of a broadband powerline modem, a
70-pad chip in IHP SG13G2 at 120 MHz. It takes 12-bit samples from the analog
front end at 25 MS/s, finds frames with a preamble correlator, recovers the
sample clock with a cubic interpolator, transforms each OFDM symbol with a
1,024-point FFT, estimates the channel per carrier, and sends every active
carrier, rotated by the conjugate of its channel estimate, to the host modem
processor. The host configures it in-band on the same link. The chip is one
flat level, `prx_chip`, with about 64,000 cells and nine single-port SRAMs.

Main holds release 2.1, which repairs six defects of release 2.0 (the
training weight of a symbol in flight, the sample-offset estimate with data
on every carrier, a correction acting in a later frame, a link reset
counting a whole packet as cut, soft resets moving the pins between edges of
their clock, and a soft reset that a stopped `host_clk` or `afe_clk` let
through with old FIFO words), brings the core clock insertion back under
3.5 ns, and signs power, IR drop and EM off on the peak workload of
back-to-back training frames. Main also repairs release 2.1's pad ring: the
power grid no longer lays TopVia2 arrays over the kit's pads' own pins, and
the core ring's conductors are 5 um apart. Run r49 built every stage in an
empty build folder with the flow of commit 9b1eaa4 and ran `make signoff` at
745426c, and the commits after 745426c change documents, run records and the
reasons of `signoff/pending` only. Main is not signed off, for the one
'tool:' row of the routing check (see *Release 2.1* and *TopVia2 over the
pads and the core ring's spacing*). Release 2.0 (layout r41, commit 62facd7) is an
all-layer revision of release 1.4 (commit be4e637) that lowers peak power
with 40 new clock gates on `core_clk` by register group (Specification,
Clock gating) and clock tree leaves of `sg13g2_buf_4`. Release 1.4 (layout
r39) and its metal-only revision flow are built from their own commit,
be4e637 (`make revision` there), and have their record, *Release 1.4*, as
have releases 2.0 (r41), 1.3 (r35), 1.2 (0378d62), 1.1 (3e8b106) and 1.0
(a238f09). The revision's scripts and patch (`flow/eco_*.tcl`,
`flow/patch_image.py` and `eco/`) stay in the tree, outside main's build and
CI, and run only at be4e637.

![Routed chip, run r49](doc/images/routed.png)

## Targets and results

Main is not signed off. Run r49's `make signoff SIGNOFF_RECORD=--record` at
745426c (8 threads) printed `SIGNOFF OPEN prx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`,
with `lock` among the passed checks (a recording run counts `record` as not
applicable). The estimator window's run
passed its power goal, and the own checks passed 7 of 7. `routing` is the
'tool:' row of the bond pads' TopMetal2. r49 recorded the figures of
`runs/signoff.csv`, which differ from r48's only in the FFT window's power,
written as 73.994 mW against 73.9938. The release run (`--release`) on
r49's build folder failed only `routing`, as the release bars allow no open
item, and passed the record's 21 items. The figures below are
r49's unless the run column says otherwise, and r41's (release 2.0, on the
lighter workload of data symbols) are given for comparison.

Release 2.x must load every register in every cycle in which release 1.4
loads it. The lockstep bench (`make lockstep`) runs release 1.4's RTL, with
release 2.1's repairs applied from `tests/lockstep/release_1_4_repairs.patch`,
beside main's RTL on 14 of the 16 chip runs and every unit case, and compares
every register each core cycle: 32 runs pass with 0 differences on release
2.1's RTL. The estimator's products and pass-10
pipeline are the listed exception, registers that hold while their valid
chain is empty and are read only under it. The sign-off command's RTL
comparison of release 1.4's RTL with the synthesized netlist (`make
release-1-4-rtl`) stands open on those registers and on multiplier stages
that it cannot decide, each row with its reason in `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Peak power, FFT window | at most 86.1 mW (20% under release 1.4) | 73.99 mW on the training-frame workload (r41: 73.25 mW) | r49 sign-off goal |
| Peak power, estimator window | at most 74.6 mW (15% under release 1.4) | 66.95 mW on a training symbol's pass (r41: 61.52 mW on a data symbol's) | r49 estimator window run, goal |
| Core clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.166 ns in func and capture | r49 |
| Hold, every mode and corner | >= 0 | +0.034 ns at the fast corner | r49 |
| Scan shift at 20 MHz | setup and hold >= 0 in shift | setup +19.325 ns; scan-in hold of each chain's first flop +0.040 ns at fast, +0.380 ns at slow | r49, `make scan-hold` |
| Throughput, guard 246 | at most 6,100 cycles a symbol | 6,096 | chip bench `workload` |
| Core clock insertion from the pad | at most 3.5 ns | 2.159 to 2.677 ns at slow with the sign-off extraction (r44: 3.678 ns) | r49, own check |
| Clock slew at typical | at most 150 ps | 68.9 ps at worst | r49 |
| Skew across each clock gate | reported | -0.074 to +0.083 ns after the tree, -0.132 to +0.081 ns routed at slow, mean against neighbours | r49, `make gate-skew` |
| Utilization, SRAMs counted | 53% | 53% at the floorplan, 62.2% after the tree and repair with the spares | r49 |
| Die | sized by the pad ring, at most 6,682,225 um2 | 2,585 um square | pad-order table |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 | r49 |
| Static IR drop at peak power | at most 1.6% per rail | 0.33% in the FFT window, 0.34% in the estimator window | r49 |
| Supply EM at 1.25 times peak | under 80% of half the LEF limit | met: at most 54.5% (Metal1 via landing, FFT window) | r49, own check |
| Core clock trunk width | at least twice minimum | met on every trunk segment (25 of 25) | r49, own check |
| Antenna | no violation | met | r49 |
| DRC and LVS | clean | met: DRC with the density rules, and LVS, pass; the kit's main deck and extra rules on the band from the die edge into the core pass, with 1,489 markers of the kit's bond pad against its I/O cell set apart | r49, own check for the band |
| Line and branch coverage | at least 90% | 99.0%, 95.9% | r49 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r49 sign-off |
| Cells | 64,000 planned in the limits | 63,528 synthesized, 7,726 registers | r49 |

## RTL freeze and known limits

The RTL is frozen at the commit that sized the register reset values for
`CORR_TAPS` = 32. The core outline is fixed at 1,800.5 um square at 53.0%
utilization with the SRAMs counted, and the die at 2,585 um square (6.68 mm²).
An RTL change after the freeze needs a reason from a report, a review or a
failing test.

These weaknesses are known and listed where they are tested:

- The sample-offset loop pulls in up to 270 ppm between transmitter and
  receiver clocks with QPSK on every carrier, settling below 0.02 sample from
  symbol 20 on. It estimates from carriers 1 to 127 alone, so a frame must
  carry training and data there, and on 16-QAM the window still moves by up
  to about 0.13 sample (the Estimator unit page, Loop gains,
  `tests/offset_loop.py`).
- A link or datapath reset up to six `core_clk` edges after the tracker
  could first see the packet's last word leave the output FIFO is reported
  as a cut, although the host has sampled that word by then. The host then drops
  a whole symbol, the safe side (the Interface document, Symbol packet).
- The estimator's products and pass-10 pipeline (667 registers) are loaded
  every cycle in release 1.4 and only while their valid chain runs in
  release 2.0. They differ from release 1.4 while idle, by design, and are
  left out of the lockstep comparison; every register that reads them is
  compared (Specification, Estimator products and pass-10 pipeline).
- The output FIFO's 544 storage registers stay ungated (about 3 mW in each
  window), because they sit in the FIFO module that the other two crossings
  share.
- In RTL simulation a gated register with an asynchronous reset to 1 takes
  its reset only from a falling edge of its reset, so such registers keep
  their hold multiplexers, and the registers unit keeps its gates open
  during reset with the `running` register.
- The chip bench runs `reset_tail` in place of `reset_link`, which it
  contains, since the sign-off command takes at most 12 bench runs.
- One mutant of the whole set survives in r49's sign-off (29 of 30, bar
  26): `valid[6]` held at 0 in the estimator accumulator's pipeline enable.
  No run of the chip bench shows it. The estimator unit bench's edge count
  of the pipeline gate catches it (`tests/unit/control_mutants/run.sh`).
- Three of the 20 control mutants survive in r49's sign-off (17 of 20, bar
  14): the host write strobe held high in the registers unit's decode, the
  correlator's acknowledge synchronizer with its first stage not reset, and
  the sample FIFO's full flag held at 0. No run of the locked chip bench
  reaches a state that shows them. Unit tests catch all three
  (`tests/unit/control_mutants/run.sh`, run by `make ci-units`; the
  Verification document, Control mutants behind gates and resets).
- Sign-off power and IR run on two peak windows of the workload run, back-to-back
  frames of eight training symbols at guard 246 with every carrier active. One
  window lies inside FFT passes 2 to 10 and the other on the estimator pass of
  a training symbol after the first of its frame (`make signoff` runs the
  second with `-D window=est`), and the EM script reads the currents of both.
  The power bounds were set against release 1.4 on the lighter workload of
  data symbols.
- The flow's global-route estimate is optimistic against the sign-off
  extraction by about 0.17 ns on average over the 20 worst setup endpoints
  (0.241 ns at most, measured on r23; r27's stages up to detailed route print
  the same figures), against a goal of about 0.1 ns. The flow closes setup with that margin. Most of it is
  coupling on long Metal4 runs (*Global-route estimate against the
  extraction, on r23's routed database*). A Metal4 capacitance of 1.2 times
  the fit brought 19 of the 20 within 0.1 ns on its own route (r26, repeated
  by the build r28), and r28's whole sign-off passed as r27's but for the
  record of r27's figures; its layout closed setup with +0.129 ns against
  r27's +0.207 ns, so the flow does not carry it (*Metal4 capacitance of the estimate at 1.2 times
  the fit, through detailed route*).
- Global routing routes the clock nets that ran round an SRAM row again on
  their own, without the other nets' use of the grid (30 nets in r35, 40 in
  r33).
  Detailed routing closed them to 0 violations, but a change that crowds the
  SRAM gaps further could overfill them.
- The trunk's routing obstruction strips stand only from the trunk stage to
  the final stage, which takes them out. A metal ECO on the final database
  must put them back, as the Integration guide's *Metal-only ECO* says.
- Hold at the fast corner is +0.034 ns in r49. The ECO repairs hold to
  0.03 ns on the extraction before it.
- The routed skew of a gate's registers against their neighbours reaches
  -0.132 ns at the slow corner, against -0.074 ns after the tree (r49,
  `make gate-skew`). The slacks above are timed on the routed arrivals.
- The spare reach is measured in a straight line between centres; a route
  runs up to 1.41 times that. The unused spare flops stay out of the scan
  chains.
- The sign-off command's DRC does not judge shapes inside the kit's pads and
  bond pads, and a release run leaves the kit's extra rules out at this
  size. The own check *Kit DRC of the periphery* runs the kit's main deck and
  extra rules on the band from the die edge to 5 um inside the core
  (Project checks). It sets apart the markers of the kit's bond pad against
  its I/O cell (`Pad.fR` on every metal, `Pad.kR` and `Pad.d1R`, 1,489 in
  r49), which the layout cannot remove, and those wholly inside the core,
  which the cut makes.
- Under KLayout 0.30.8 the kit's `TM2.bR` (5 um beside a TopMetal2 line
  wider than 5 um) reports a wide line beside a narrower one, but not two
  wide lines that face each other, so no project check shows the core ring's
  two conductors against each other. The ring keeps them 5 um apart by its
  setting. A one-off probe with KLayout's own space check under the rule's
  figures, not a project check, found no pair of wide TopMetal2 lines under
  5 um apart in r49's GDS (*TopVia2 over the pads and the core ring's
  spacing*).

## Running it

The test command is `make ci`. It runs the unit testbenches, the sign-off
command on the sources, the chip testbench, coverage and mutants, the flow
through global placement with the floorplan and scan checks, the early
constraint check on the placed database once its scan chains are stitched,
and the self-tests of the project's own checks. `make signoff` builds every stage from a clean checkout to GDS and runs
the whole sign-off, the estimator window's power and IR with its own power
bound, the comparison with release 1.4's RTL, the power breakdown by group
and unit, the project's own checks, the scan hold report and the skew
across every clock gate; it takes hours. With `SIGNOFF_RECORD=--record`
the whole run also writes its figures to `runs/signoff.csv`. Take a
`record` row out of `signoff/pending` before such a run, because the
command fails a pending row under which nothing fails (r47). `make lockstep` runs the lockstep
comparison with release 1.4, which CI runs too. Between
global and detailed placement, the spare stage (`flow/spare.tcl`) places
the spare clusters at free sites that it finds by query and writes their
plan, which the spare check holds the final database to. At the end
of global routing, every clock net whose route leaves its pins' box by more
than 30 um is routed again on its own, so that the clock tree crosses the
SRAM rows through the gaps instead of round their ends. Between global and
detailed routing, the trunk stage (`flow/trunk.tcl`) draws the
`core_clk` trunk nets on their rule and fixes them: a via stack from each
buffer pin to Metal3 with no Metal2 wire, Metal3 across and Metal4 up and
down at twice the layers' width, and routing obstruction strips that keep
other nets at the rule's spacing from them. The routing stage, the ECO and
the final stage stop if a trunk wire has changed, and the final stage takes
the strips out. After detailed routing, the ECO stage (`flow/eco.tcl`)
upsizes drivers for slew, load and setup and adds hold buffers against the
sign-off command's own extraction of the routed database, leaving the clock
trees and the trunk alone, and routes the touched nets again. The final
stage fills gaps under the spacing rule between shapes of one supply net on
TopMetal1 and TopMetal2. `make views` builds the
hand-off views from a finished layout and its sign-off run,
`make views-check` reads them back and writes their manifest, and
`make check-pad-order` compares the GDS with the pad table
(see the Integration guide). `make spare-map` writes the spare map
`doc/spare_map.csv` from the final database, `make spare-access` routes every
spare output in a trial on a scratch copy of it, and `make image-spares`
draws the clusters over the placement (`doc/images/spares.png`). A release
then runs `signoff run
signoff/prx_chip.toml --release --out build/signoff/release`, and
`scripts/report_excerpts.py` writes the short report excerpts of the
release record from the sign-off runs, the own checks and the printed output
of `make signoff`.

The `routing:top_layer` item stays open as a 'tool:' row: the
sign-off command names the 50 pad nets, whose only shapes above Metal5 are
the bond pads' own TopMetal2 connections, while its own figures for signal
wiring on TopMetal1 and TopMetal2 (`wire_length_TopMetal1_um`,
`wire_length_TopMetal2_um`) read 0 um, and those figures stand in for the
item. It was tried again with sign-off 1.6d, on r17's layout, in r22, in r23,
in r27, r31, r32, r33, r35, r39, r41, r42, r44, r45, r46, r47, r48 and r49, and named the same 50 nets at
their bond pads.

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
