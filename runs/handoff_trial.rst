Hand-off views: trial
=====================

Run handoff_trial wrote the hand-off views of every finished database there is with
``make handoff-LEVEL`` (flow files of commit d23f052), into a scratch folder given by
``HANDOFF_DIR``, with three sessions of one thread each (``HANDOFF_JOBS=3 NUM_CORES=1``).
It built nothing, and no file under ``build/`` changed while it ran.

==========  ========  ===================================================  =============
Level       Revision  Database                                             Result
==========  ========  ===================================================  =============
fec_slice   base      run slice_rebuild                                    all views
fec_seq     base      run seq_pins_slew10                                  all views
dunlin_fec  base      run top_route_7, after its ECO stage                 all views
fec_slice   late      run slice_late, in a build folder of its own         all views
                      (``BUILD_DIR``)
fec_seq     late      run seq_late, the same                               all views
dunlin_fec  late      ``make eco-late-dunlin_fec`` on run top_route_7's    all views
                      database, the same folder, read once it had
                      finished
==========  ========  ===================================================  =============

Each partition took 34 s and each revision of the top 76 to 84 s, from the configuration
check to the manifest.

Views and sizes
---------------

Sizes in bytes, as listed in each manifest with its md5 sum (the late partitions' views
are the base's, below):

====================  ===========  ===========  ===========  ===========
View                  fec_slice    fec_seq      dunlin_fec   dunlin_fec
                                                             late
====================  ===========  ===========  ===========  ===========
GDS                   23,171,548   21,462,060   124,105,190  125,494,896
LEF                   89,217       175,326      336,568      339,561
Liberty SS            453,186      929,335      1,758,337    1,758,691
Liberty TT            452,458      926,476      1,755,183    1,755,537
Liberty FF            452,080      924,941      1,754,085    1,754,439
Netlist               1,723,492    2,126,399    4,657,537    4,657,537
SPEF (one)            29,249,972   24,119,959   91,747,815   94,149,285
SDC func SS, TT, FF   244,927      467,590      920,075      920,075
                      262,687      469,806      920,075      915,853
                      229,387      469,806      898,965      920,075
SDC shift SS, TT, FF  244,929      467,592      922,188      922,188
                      262,689      469,808      922,188      917,966
                      229,389      469,808      901,078      922,188
====================  ===========  ===========  ===========  ===========

The insertion files read, in ps at SS, TT and FF: slice 275.1, 209.3 and 171.5,
sequencer 185.2, 137.7 and 110.6, top 476.9, 363.8 and 298.4, and the late top 477.1,
364.0 and 298.5. The late top's netlist has the base's md5 sum, since its ECO step added
and resized no cell, and its LEF holds the coded pins on the east edge on M4, from 1.16
to 84.59 um above the south edge. Its functional SDCs hold the late budgets (470 ps on
``client_data[0]`` and ``coded_data[0]``, against 400 ps and 380 ps in the base's).

Checks on the views
-------------------

- The partitions' Liberty views and insertion figures have the same md5 sums as those
  that their abstract step wrote for the top's build, at every corner.
- Every base SDC refers its port budgets to the same register as sign-off's own
  constraints for that level, mode and corner (18 of 18), and holds the same number of each command
  (the top's functional SDC at SS: 2,088 input delays, 2,134 output delays, 1,046
  driving cells, 17 case analyses).
- The late partitions' Liberty, LEF, netlist and SDC views have the base's md5 sums.
  Their SPEF differs in its ``*DATE`` line only, and their GDS in its time stamps; KLayout
  reads both layouts as the same.
- The slice's and the top's GDS hold the SRAM macro ``fakeram_256x128`` as an empty
  cell (no shapes), as the kit gives it. The slice and sequencer cells in the top's GDS
  hold as many shapes as the partitions' own GDS (178,015 and 156,711).
- With the top's port drivers left in, as before the ``TIMING_VIEW`` guard in its SDCs,
  a view of the same database reads ``clk`` to ``coded_data[0]`` 12.3 ps later at SS
  (601.95 ps against 589.66 ps at the smallest slew and load) and 6.3 ps later at FF, at
  every slew and load of the table. Its insertion figures (488.2 ps at SS, 304.3 ps at FF) are then exactly the
  sign-off report's clock arrivals, which drive ``clk`` through a BUFx4.

The top's SDCs with the guard still pass sign-off's constraint checks, which read them
without ``TIMING_VIEW`` (``signoff run signoff/dunlin_fec.toml --only sdc,exceptions`` on
run top_route_7's database)::

    PASS  exceptions   3 of 3 items passed, 760 s
    PASS  sdc          20 of 20 items passed, 761 s

Shift-mode constraints
----------------------

In the first try the shift-mode SDCs referred their budgets to other registers than
sign-off did (the sequencer's ``u_crossbar.word[3]`` against ``u_crossbar.tile[91]`` at
SS), while the functional ones matched. The mean arrival in that session counted 1,795
of the sequencer's 2,877 registers (197.7 ps against 200.6 ps at SS). The clock gate's
arc to ``GCLK`` carries the condition ``when : "(ENA) + (!ENA * SE)"``, and once the
shift mode holds ``SE`` at 1 the timer gives the gated registers no clock at all. The
constraint sessions now read copies of the SEQ libraries without the condition, as the
flat timing check does, and all 18 files match.

Stops
-----

Both stops were seen on real inputs. A level whose database is missing::

    handoff: missing, so nothing is written (the hand-off builds no level):
      build/fec_seq/results/asap7/fec_seq/late/6_final.odb
      build/fec_seq/results/asap7/fec_seq/late/6_final.gds
      build/fec_seq/results/asap7/fec_seq/late/6_final.v
      build/fec_seq/results/asap7/fec_seq/late/6_final.spef
    make: *** [flow/common/handoff.mk:19: handoff-fec_seq] Error 1

Before its database was finished, the late top stopped the same way, on its own four
files and, in ``build``, on the late partitions' views as well. A copy of
the sequencer's functional SDC without the guard, given as the view's SDC::

    Error: handoff_view.tcl, 9 set_driving_cell in fec_seq_func_unguarded.sdc while TIMING_VIEW is set: guard it with TIMING_VIEW, since the timing view would count the driver into every arc

The configuration reader's other stops were seen once each on scratch inputs: a
database that the sign-off configuration does not sign off, a main mode with two SDC
files, a mode with ``vars``, and a revision without a sign-off configuration::

    handoff: signoff/fec_seq.toml signs off .../build/fec_seq/results/asap7/fec_seq/base, not .../build/fec_slice/results/asap7/fec_slice/base
    handoff: the main mode func reads 2 SDC files; its timing views take one
    handoff: mode shift sets vars or corners, which the hand-off does not pass on
    handoff: no sign-off configuration signoff/fec_seq_nothing.toml for this level and revision

Not done
--------

- The late top's SDCs were not compared with sign-off's, which had not been run on the
  revision. Its functional SDC (``constraints/dunlin_fec_late_func.sdc``) set the port
  drivers without the ``TIMING_VIEW`` guard when the run began, which would have stopped
  its first timing view. The guard was added there (commit b125a71) before its views
  were written.
- The default output folder ``build/handoff`` was not written, and the top's views come
  from run top_route_7, which a later top run will replace.
- No view was read back at a level above its own: the top's Liberty and LEF were not
  placed in a test chip, the timing models were not compared against flat timing of the
  same database, and the abstracts were not checked against their GDS.
- The slice's views at SS and FF rest on the SRAM's typical model, derated 10% each way,
  and are estimates.
- The hand-off is not part of ``make test``.

Views of the signed-off top and its late revision (run handoff_9d)
-------------------------------------------------------------------

``make handoff-dunlin_fec NUM_CORES=4`` and ``make handoff-dunlin_fec REVISION=late
NUM_CORES=4`` on runs top_route_9d and top_late_9d_guides3 wrote every view into
``build/handoff/base/dunlin_fec`` and ``build/handoff/late/dunlin_fec`` (both exit 0,
each with its manifest). Mean clock arrival at the registers from the ``clk`` pin
(``dunlin_fec_*.insertion``):

==========  =====  =====  =====
Revision    SS     TT     FF
==========  =====  =====  =====
base        484.3  369.1  302.5
late        484.4  369.2  302.6
==========  =====  =====  =====

The late revision's arrivals differ from the base's by 0.1 ps, with the same clock tree
and wires (its late report). The views were not read back at a higher level, as above.
