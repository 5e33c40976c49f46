# Dunlin-FEC

Dunlin-FEC is a 512-bit multi-mode forward error correction encoder for one 400G carrier
of a coherent transponder DSP, in ASAP7 at 1.0625 GHz (941 ps). It takes client payload
on a valid/ready stream and sends 512 coded bits in every cycle (544 Gb/s) in one of
three product-like codes chosen in-band: a staircase code (SC), a continuously
interleaved BCH code (CI) and an oFEC-style code (OF). It is built as four hardened
encoder slices with four 256 x 128 SRAMs each, one hardened sequencer and a top level.

![Placed top level (run top_place_views)](doc/images/dunlin_fec_3_place.png)

## Status

This revision is **not signed off**. The RTL, the testbench and the function checks are
complete at every level, and every level is synthesized at full size and placed on its
designed floorplan. The sequencer is routed to a final database. The slice and the top
do not route yet at their targets, and no level has had a full sign-off run. The
figures below are from commit 10fd7fe and later; each names its run in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner with 5% OCV | 941 ps | slice +24.7 ps at placement; sequencer +18.9 ps setup, +2.9 ps hold at sign-off (timing, layout, routing); top +126.7 ps at placement with ideal clocks on the first floorplan, -212.4 ps after the routability changes | slice_map_lvt, seq_route, top_place_views, top_grt_seq_pins |
| Coded bits a cycle (workload) | at least 512 | 512 | bench, workload run |
| Cells | about 121,000 (slice 23,000, sequencer 19,000, top 10,000) | 92,534 after synthesis: slice 12,470 x 4, sequencer 16,788, top 25,866 | slice_map_lvt, seq_place, top_place_views |
| SLVT share | at most 25% a level | slice 0%, sequencer 4 of 18,566 cells | slice_map_lvt, seq_route |
| Starting utilization | 52% in slices and sequencer | sequencer 51.8%; slice 49.9%, and its global route converges only at 46% or below (open) | seq_place, slice_grt_60, slice_util46 |
| Channels | at most 12 um | 10.4 to 10.8 um | top_place_views |
| Outline | about 1.6:1, long sides north and south | 359.4 x 224.6 um, 1.60:1 | top_place_views |
| Static IR drop | 3% a rail (2% a partition, 1% top) | sequencer 0.42%; slice and top not run | seq_route |
| Top-level routing | no overflow | 14,713 overflows at global route after ten rounds (open) | top_grt_seq_pins_10 |

The slice's cell count came in at about half the plan, because its remainder matrices
map into compact XOR trees; the top's own count is above the plan, mostly for its 8,400
port, FIFO and delay-line flip-flops and the inverters that the QN-only flip-flops need.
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
- Constraints by level and mode, the flow through placement at every level, and the
  sequencer through routing with its abstract.

Open:

- The modes use standard-like component codes and interleaves, not the standards' own
  formats (design review R2-1).
- The slice misses the 52% starting utilization: at 52% its global route does not
  converge (`signoff/pending`, run record *Slice: routability against starting
  utilization*).
- The top's global route overflows on the crossbar and the north band (run record
  *Top level: crossbar routing*); the sequencer's pin arrangement that it proposes is not
  in the sequencer's flow yet.
- No GDS, full sign-off run, scan shift simulation, flat timing, IR drop of the slice and
  the top, or the late-change ECO. RTL freeze has not been declared.
