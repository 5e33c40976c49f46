# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Placed top level (run top_place_head_source)](doc/images/dunlin_fec_3_place.png)

## Status

This revision is **not signed off**. The RTL, the testbench and the function checks are
complete at every level, and every level is synthesized at full size and placed on its
designed floorplan. Both partitions are routed with their abstracts, and the sequencer
is signed off at its level (SIGNOFF PASS, run seq_signoff). The slice has open misses,
and the top level is placed but does not route yet. The figures
below are from commits eae7772 and later; each names its run in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +1.4 ps setup, +1.0 ps hold after routing and two ECO rounds; sequencer +25.6 ps setup, +4.7 ps hold at sign-off; top +11.2 ps at placement (ideal clocks, before repair) | slice_eco_46, seq_signoff, top_place_head_source |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 (slice 23,000, sequencer 19,000, top 10,000) | about 102,700: slice 15,274 x 4 routed, sequencer 18,566 routed, top about 23,000 own after synthesis | slice_eco_46, seq_route, top_place_head_source |
| SLVT share | at most 25% a level | slice 0.7%, sequencer 4 of 18,566 cells | slice_eco_46, seq_route |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 46.0%, the highest at which it routes (open) | seq_place, slice_util46, slice_route_46 |
| Channels | at most 12 um | 9.4 to 10.4 um | top_grt_seq_pins |
| Outline | about 1.6:1, long sides north and south | 361.2 x 226.8 um, 1.59:1 | top_grt_seq_pins |
| Static IR drop | 3% a rail (2% a partition, 1% top) | slice 0.86%, sequencer 0.42%, top not run | slice_eco_46, seq_route |
| Routing | no overflow, no router violation | slice and sequencer 0 and 0; top 14,983 overflows at global route after ten rounds (open) | slice_route_46, seq_route, top_place_head_source |

The slice's cell count came in below the plan, because its remainder matrices map into
compact XOR trees; the top's own count is above the plan, mostly for its 8,400 port,
FIFO and delay-line flip-flops and the inverters that the QN-only flip-flops need.
Nothing is padded or cut (*Dunlin-FEC floorplan and clocking*).

## Using it

The project needs these tools on the machine: the `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `build/` holds every output.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the reference model's self-checks, the four-state reset check, the sign-off
function checks (lock, design, bench, mutants) at every level, the slice's flow through
global placement with its floorplan check, and the early constraint checks of every
level, and ends with a count of passed and failed steps.

`make help` lists the flow targets (`make STAGE-LEVEL`). The documents are in `doc/`:
*Dunlin-FEC specification*, *Dunlin-FEC interface*, *Dunlin-FEC floorplan and clocking*,
*Dunlin-FEC verification* and *Dunlin-FEC design review*.

## Closed and open

Closed in this revision:

- The specification, interface notes, review table, reference model and test vectors.
- The RTL of all three levels, one module per file, with SRAMs and clock gates behind
  wrappers. The slice's parity loop keeps over 230 ps at placement and the sequencer's
  crossbar stages 253 ps and 422 ps.
- The testbench: 10 runs in 7 s, all passing at every level, with coverage and mutants
  within their bars (the six surviving mutants are explained in the verification guide).
- Constraints by level and mode, the flow through placement at every level, and both
  partitions through routing with their abstracts. The sequencer passes every sign-off
  check (run seq_signoff).
- The project's own checks: the four-state reset check, the scan shift simulation of
  every chain, the floorplan check and the supply and macro check, each seen to fail on
  a planted fault.

Open:

- The modes use standard-like component codes and interleaves, not the standards' own
  formats (design review R2-1).
- The slice misses the 52% starting utilization: at 52% its global route does not
  converge, at 46% it routes cleanly (`signoff/pending`, run record *Slice: routability
  against starting utilization*).
- The slice misses the slew limits on 32 signal pins and 4 clock pins, and its hold
  margin is 1.0 ps. Its final database comes from two ECO rounds run by hand with the
  committed scripts `flow/fec_slice/eco_input_hold.tcl` and `eco_slvt.tcl`; `make
  final-fec_slice` alone rebuilds the database from before them (-73 ps setup), so they
  are not yet a flow stage.
- The top's global route overflows on the crossbar and the north band (run records
  *Top level: crossbar routing* and *Top level: placement in the bands*). The sequencer
  pin arrangement that the top proposes is not in the sequencer's flow yet, and the top
  has not been run on the routed slice's abstract.
- No GDS of the top, full sign-off run of the slice or the top, flat timing, IR drop at
  the top, or late-change ECO. RTL freeze has not been declared.
