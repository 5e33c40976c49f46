Late revision: the slew step on every signal net
=================================================

Cause
-----

The top's late revision on run top_route_17c (run top_late_17c) failed sign-off's slew
check at SS on two input pins (run so_late17c)::

    _24818_/A  328.7 ps  (limit 320 ps)
    _25218_/A  322.7 ps

The base passed the same check (run so17c), so the revision raised these slews: the
coded nets routed again to the east edge add coupling to the nets beside them, and the
revision's slew step looked only at the coded output drivers. The nets behind the two
pins were not traced before the databases were lost with the machine that held them.

Fix
---

The slew step (``flow/late/eco_slew.tcl``) now reads every signal net of the routed
revision on its own extraction at SS. The driver of each net with a pin over
``LATE_SLEW_BAR`` (288 ps, the margin that the base's ECO repairs to) is upsized one size
at a time within its family (same function and threshold voltage, no cell of
``DONT_USE_CELLS``) until the net meets the bar. Registers, clock cells and partitions
keep their masters, since the clock tree is frozen, and such a net is reported. Two
more passes look at the nets that feed the resized cells, which a stronger cell loads
more. The route that follows runs again after a pin without access point (DRT-1231),
as the revision's first route does (``late_route`` in ``flow/late/clock_freeze.tcl``,
shared by both).

Trials on the sequencer
-----------------------

No routed top existed when the step was rewritten, so it was run on the finished
sequencer of this period's clean build (the same database as run seq_pins_slew10,
sign-off run so_seq_rel: SIGNOFF PASS, 28 passed, setup +29.0 ps, hold +7.4 ps), with
bars far below the limit so that it finds work. Four threads, outside the build.

At 100 ps (run slewtest2)::

    [INFO FLW-0979] pass 1: 322 signal nets with a pin over 100 ps of slew at SS
    [INFO FLW-0979] pass 2: 58 signal nets with a pin over 100 ps of slew at SS
    [INFO FLW-0979] pass 3: 6 signal nets with a pin over 100 ps of slew at SS
    [INFO FLW-0993] 257 drivers resized for slew over 100 ps, 141 signal nets left over it
    [WARNING FLW-0987] Detailed route stopped on pins without access point ({u_crossbar.cross_chunk\[331\]$_DFF_P_/SI}), routing again

The first trial, before the retry was shared, stopped on that DRT-1231. With the retry
the route ran again, stopped once more on two pins, and then stalled at 338
violations. It was stopped there.

At 240 ps (run slewtest3)::

    [INFO FLW-0979] pass 1: 6 signal nets with a pin over 240 ps of slew at SS
    [INFO FLW-0991] place1816 (net1815): 284.5 ps -> 257.5 ps as BUFx24_ASAP7_75t_L
    [WARNING FLW-0992] net1815 still at 257.5 ps: no stronger master than BUFx24_ASAP7_75t_L
    [INFO FLW-0979] pass 2: 0 signal nets with a pin over 240 ps of slew at SS
    [INFO FLW-0993] 6 drivers resized for slew over 240 ps, 2 signal nets left over it
    [INFO FLW-0923] 6 new or resized cells placed, 11 nets to reroute

The detailed route of those 11 nets, with the sequencer's 195 clock nets held, stood at
51 spacing violations on M1 (19) and M2 (32) from its third iteration on, and its
stubborn-tile iterations took 16 minutes each at 15 GB. It was stopped in the eleventh,
so no trial has reached the step's clock-wire check or written a database.

The same 240 ps trial was run again with the route cut at four iterations
(``ECO_DROUTE_END_ITER=4``, run slewtest4), so that it writes its report. It ended in
about ten minutes with 51 markers, and the step's own check found every clock wire
unchanged::

    [INFO DRT-0199]   Number of violations = 324.  (then 54, 52, 51, 51)
    [INFO FLW-0996] 195 clock nets with their wires unchanged, their own wires put back

All 51 markers are metal spacing on M1 and M2 between a held clock wire and a supply
rail or a cell (``clknet_0_clk_regs`` 7, ``clknet_0_u_crossbar.tile_clk`` 5, the clock
gates' and delay lines' nets the rest). None lies on a net that the step rerouted. They
are of the kind that run top_late_17c left (16 markers): the router may not move a
held clock wire, so it cannot mend them, and its further iterations only spend time on
them.

To see whether they come from the copy of each clock wire that stands in for the
router (``clock_freeze.tcl``), OpenROAD's stand-alone checker (``drt::check_drc``) was
run on the written revision, whose clock nets have their own wires back, and on the
base. It reads neither database as clean: 150 markers on the base, which the router
finished with none and sign-off passes, and 155 on the revision. The clock nets carry
18 of them in both, and none of the router's 51. The five more on the revision lie on
three of the rerouted nets (net1723, net1819 and net1815). So the 51 markers belong to
the stand-in copies and not to the written wires, as far as a checker that disagrees with
the router on the base can show.

==========================  ===============  ===============  ===============
Trial (sequencer)           100 ps bar       240 ps bar       240 ps, 4 iter.
==========================  ===============  ===============  ===============
nets over the bar           322              6                6
drivers resized             257              6                6
nets left over the bar      141              2                2
detailed route              stalled at 338   stalled at 51    51, all at held
                                                              clock wires
clock wires                 not reached      not reached      unchanged
==========================  ===============  ===============  ===============

What stands
-----------

- The search, the sizing and the passes work as intended, and at a bar that finds six
  nets the step finishes with its clock check passed. Its route leaves the held clock
  wires' spacing markers, which a route of the late revision leaves anyway (the top's
  late route runs at most ``ECO_DROUTE_END_ITER`` = 10 iterations). The 100 ps trial,
  with 257 cells resized, was not run to its end.
- A net whose slew comes from its wire (net1815, 257.5 ps with BUFx24) needs a repeater,
  which the step does not add. The step reports such a net, and sign-off fails on it if it
  is over 320 ps.
- Upsizing a driver speeds its paths, so the revision's hold at FF can drop. The late
  revision gets no hold repair (its clock tree and logic are frozen), and flat timing of
  the late revision (``make signoff``) is the check that shows it.

Repeaters at register and partition drivers
-------------------------------------------

The third clean build's late revision (run top_late_rel3) failed sign-off on one net
that the step had read at the same figure and could only report (run record *Release
build*)::

    [WARNING FLW-0992] _05151_ still at 330.3 ps: driven by register u_output.payload_delay[1681]$_DFF_P_
    sign-off, slew at SS: _24820_/A 330.3 ps, u_output.payload_delay[8]$_DFF_P_/SI 322.4 ps,
                          u_output.payload_delay[1681]$_DFF_P_/QN 322.4 ps (limit 320 ps)

The register's own output reads 322.4 ps, so the net's slew comes from its driver, which
keeps its master. The step now splits such a net at its driver: where a register or a
partition drives a net that stays over ``LATE_SLEW_BUFFER_BAR`` (304 ps, 95% of the
limit), a repeater (``LATE_SLEW_BUFFER``, BUFx6f, the top's band repeater) is placed on
the driver's pin, the driver drives it alone through a new net, and the repeater drives
the net with its name and loads. The repeater is legalized with the resized cells and
both nets are routed with theirs (``FLW-0903``, ``FLW-0917``). The bar is above the
resizing bar of 288 ps because a repeater is a new cell on the rows and both of its nets
are routed anew, where a resized driver keeps its net's wires; the step's extraction
reads as sign-off does (330.3 ps in both on that net), so 304 ps leaves 16 ps for the
routes that follow. The timer has no parasitics for the new nets in the step's own
session, so the step does not read their result; the extraction after its route and
sign-off do.

Trial on the sequencer (run slewtest5)
--------------------------------------

The finished sequencer of the fourth clean build (commit c8c38c4, its ``6_final.odb``
copied out), with both bars lowered to 180 ps so that registers drive some nets over
them, four threads and the route cut at four iterations as in run slewtest4. Each step
ran through the flow's ``run`` target with the sequencer's configuration,
``FLOW_VARIANT=trial`` and a ``WORK_HOME`` of its own: ``eco_extract.tcl``, then
``eco_slew.tcl`` with ``LATE_SLEW_BAR=180 LATE_SLEW_BUFFER_BAR=180
LATE_SLEW_BUFFER=BUFx6f_ASAP7_75t_L ECO_DROUTE_END_ITER=4
ECO_GLOBAL_ROUTE_ARGS='-congestion_iterations 60'``, then ``eco_extract.tcl`` on its
output::

    [INFO FLW-0993] 88 drivers resized for slew over 180 ps, 14 signal nets left over it
    [INFO FLW-0903] _00278_ (216.9 ps, driven by register u_control.slot_rotation\[1\]$_SDFF_PN0_) buffered at its driver by slew_buffer1
    [INFO FLW-0903] _00015_ (189.6 ps, driven by register u_control.slot_rotation\[3\]$_SDFF_PN0_) buffered at its driver by slew_buffer2
    [INFO FLW-0903] _02766_ (180.4 ps, driven by register u_control.packet_frame\[8\]$_DFF_P_) buffered at its driver by slew_buffer3
    [INFO FLW-0903] _02822_ (182.1 ps, driven by register u_crossbar.select_parity$_SDFF_PN0_) buffered at its driver by slew_buffer4
    [INFO FLW-0903] _00279_ (211.9 ps, driven by register u_control.slot_rotation\[2\]$_SDFF_PN0_) buffered at its driver by slew_buffer5
    [INFO FLW-0917] 5 nets over 180 ps buffered at a register or partition driver as BUFx6f_ASAP7_75t_L
    [INFO FLW-0923] 93 new or resized cells placed, 122 nets to reroute
    [INFO DRT-0199]   Number of violations = 2339.  (then 163, 110, 51, 51)
    [INFO FLW-0996] 195 clock nets with their wires unchanged, their own wires put back

The written database, extracted again, read at SS (worst pin of each net, in ps)::

    net       before  after   repeater's input net
    _00278_   216.9   184.7   19.3
    _00015_   189.6   131.6   19.3
    _02766_   180.4    39.0   29.9
    _02822_   182.1   123.1   19.4
    _00279_   211.9   134.6   19.4

Every buffered net fell, four of the five under the trial's bar; ``_00278_`` stays over
it at 184.7 ps, its slew then set by its wire, which one repeater at the driver does not
mend. The route ended with the same 51 markers at held clock wires as run slewtest4, and
the clock wires were unchanged. No top has been built with the repeaters: the net that
failed on run top_late_rel3 reads its slew at the register's own pin, the case that
the trial shows mended.

Second pass (run slewtest6)
---------------------------

The step reads each net as its own input was routed, so the nets that its route lays,
a repeater's among them, are first timed on the extraction after it, and ``_00278_``
stayed over the trial's bar there in run slewtest5. The late top's build now runs the
step twice (``late_slew_pass`` in ``flow/late/rules.mk``): the second pass reads the
first pass's result on a fresh extraction and mends any net still over a bar, a
repeater by upsizing it, since it is no register; with nothing over a bar it routes
nothing and writes the database as it stands. Each pass is followed by an extraction,
and the revision's report reads the last.

Trial on the fifth clean build's finished sequencer (its ``6_final.odb`` copied out),
as run slewtest5: both bars at 180 ps, four threads, the route cut at four iterations.
Pass 1 gave run slewtest5's lines to the figure (88 drivers resized, the same five
nets buffered, 93 cells placed, 122 nets to reroute; violations 2,347, 156, 114, 51,
51; clock wires unchanged). Pass 2, on the extraction after pass 1's route::

    [INFO FLW-0979] pass 1: 17 signal nets with a pin over 180 ps of slew at SS
    [INFO FLW-0991] slew_buffer1 (_00278_): 184.8 ps -> 171.4 ps as BUFx8_ASAP7_75t_L
    [INFO FLW-0993] 8 drivers resized for slew over 180 ps, 10 signal nets left over it
    [INFO FLW-0917] 0 nets over 180 ps buffered at a register or partition driver as BUFx6f_ASAP7_75t_L
    [INFO FLW-0923] 8 new or resized cells placed, 14 nets to reroute
    [INFO DRT-0199]   Number of violations = 336.  (then 78, 53, 51, 51)
    [INFO FLW-0996] 195 clock nets with their wires unchanged, their own wires put back

The repeaters' nets, worst pin at SS on the extraction after each pass (in ps)::

    net       after pass 1            after pass 2
    _00278_   184.8 (BUFx6f)          173.8 (BUFx8)
    _02766_    39.0                    39.0
    _00015_   132.1                   132.0
    _00279_   133.9                   133.9
    _02822_   127.1                   126.9

Signal nets over 180 ps: 17 after pass 1, 10 after pass 2. Every one of the ten is
driven by a BUFx24, the largest buffer, and is reported by the step
(``FLW-0992 ... no stronger master than BUFx24``, 180.4 to 296.7 ps): their slew is set
by their wire, which neither pass mends, since the step puts repeaters only at register
and partition drivers. On the late top such a net fails sign-off only if it is over
320 ps; none was on the third clean build's revision, whose one failing net was driven
by a register. The route again ended on the 51 markers at held clock wires.

The second pass costs an extraction and a session where it finds nothing, and a route
where it does. It has run on no top.
