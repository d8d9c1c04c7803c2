ECO procedure
=============

The RTL and both outlines are frozen at commit 3088669, so every later change
to them is an ECO. We make a change on the routed database of the level it
concerns, with the flow's ECO stage, and then prove and sign off that level
again, and the top after it. This page gives the steps for a timing ECO and
for a functional change.

The ECO stage
-------------

``make eco-slice`` and ``make eco-top`` run ``flow/eco.tcl`` on the level's
``route.odb`` and ``route.spef`` and write ``final.odb``, ``final.def``,
``final.v`` and ``final.spef``. The stage times both modes at SS and FF in one
session and does the following in order:

1. It removes buffers that drive nothing (26 at the top and 1 in the slice in
   R5).
2. It takes the fill out, repairs slew, capacitance and fanout, then setup to
   the level's margin and hold with the kit's delay cells, keeping the setup
   margin, and legalizes.
3. It takes up the wires of every net at a new, moved or resized cell and of
   the nets that fed removed buffers (24,369 nets at the top and 2,113 in the
   slice in R5), puts the fill back and lets the router lay those nets again.
4. It writes the database, extracts the wires and reports in
   ``build/LEVEL/reports/eco_*``.

R5's top ECO stage took about a minute. ``eco_before.txt`` and
``eco_summary.txt`` give the worst slack of each scene before and after,
``eco_drc.rpt`` must be empty, and ``eco.log`` gives the counts of steps 1
and 3.

What reruns
~~~~~~~~~~~

Each stage reruns when the content of what it reads changes. The ECO stage
reads ``route.odb``, ``route.spef``, both SDCs, ``flow/eco.tcl`` and the
level's ``settings.tcl`` and ``cts_settings.tcl``. The earlier stages read
some of these too. A change to ``settings.tcl`` or the functional SDC redoes
the level from the floorplan, and one to ``cts_settings.tcl`` or the shift
SDC from the clock tree, which gives a new layout rather than an ECO. Keep
an ECO's edits in ``flow/eco.tcl``.

Both levels run ``flow/eco.tcl``, so an edit to it reruns the ECO stage of
both. Put a change for one level under ``if {$::env(LEVEL) eq "b2c_top"}``
(or ``b2c_slice``). The tools run at a fixed thread count so that a rerun
repeats its result, so the other level's ``final.def`` should come out
unchanged and nothing after it is redone. Compare its ``sha256sum`` before
and after, because a changed slice would rebuild the top.

Timing ECO
----------

1. Find the failing paths in the level's ``eco_setup_*`` and ``eco_hold_*``
   reports, or in the sign-off's ``slack`` items.
2. Write the fix into ``flow/eco.tcl`` after the snapshot of cell places
   (``# Cell places before the repair``) and before ``detailed_placement``,
   guarded by the level. Cells changed there are legalized with the rest, and
   their nets are routed again by step 3. Typical fixes are a larger cell
   (``replace_cell INSTANCE CELL``), a buffer (``insert_buffer``, always
   with ``-buffer_name`` and ``-net_name``, because it crashed without them
   on this machine) or a larger margin for this stage alone in place of
   ``$setup_margin`` or ``$hold_margin``.
3. Run ``make eco-top`` (or ``eco-slice``), then ``make gds-top views-top
   pins-top``. Check the reports of the stage as above.
4. Run the equivalence proof and the sign-off below. A timing ECO changes no
   logic, but the proof still runs, because the repairs and the hand edits
   touch the netlist.

Functional change
-----------------

The RTL stays the reference, so a functional change goes into the RTL first,
with its testbench update, and ``make test`` must pass on it. There are then
two ways to the layout.

*Rebuild the level.* The stamps see the new RTL and ``make signoff`` runs
synthesis and every stage of the level again, and of the top as well when
the slice changed, since the top is synthesized against the slice's views.
The whole sign-off takes about two and a half hours. This is the way to use
whenever the schedule allows, because the flow can repeat its result.

*Edit the routed database.* This keeps placement and routing outside the
change. The flow has no step for it, and it has not been tried on this
design.

1. Run ``make synth-top`` (or ``synth-slice``) on the new RTL. The sign-off
   proves the routed netlist against this synthesized netlist and against the
   RTL.
2. In ``flow/eco.tcl``, after the snapshot of cell places and under the level
   guard, make the same change on the database with OpenROAD's database
   commands (``odb::dbInst_create``, ``odb::dbNet_create``, ``connect`` and
   ``disconnect`` on the instance terminals, ``setLocation`` near the cells
   they drive). The stage then legalizes the new cells, repairs timing and
   routes their nets.
3. Run the stage without letting make rebuild the level from the new netlist:
   ``make eco-top -o build/b2c_top/route.odb``. ``-o`` keeps ``route.odb`` and
   everything before it as they are. Then ``make gds-top views-top pins-top``
   with the same ``-o``.
4. ``make signoff`` would rebuild the level from the new RTL, so run the
   sign-off commands below by hand. The next ``make signoff`` rebuilds the
   level, and the ECO's edits in ``flow/eco.tcl`` must then be taken out.

After the ECO
-------------

1. Equivalence. Sign-off's ``equiv`` check proves the routed netlist against
   the synthesized one, and its ``rtl`` check against the RTL. They can run
   alone between edits, each run in a folder of its own::

       signoff run signoff/b2c_top.toml --only equiv,rtl --out build/signoff/eco_top.equiv

   ``make equiv-slice`` proves the placed slice only, so it does not cover a
   routed ECO.
2. Sign-off of the changed level, whole and with ``--record``
   (``signoff run signoff/b2c_slice.toml --record``), which writes its report
   to ``build/signoff/b2c_slice``, where the top's ``levels`` check reads it.
   Between attempts ``--only slack,electrical`` with its own ``--out`` folder
   takes a few minutes.
3. When the slice changed, the top. Its synthesis stage hashes the slice's
   views, so make builds the top again on the new views, and the
   top's whole sign-off follows (``signoff run signoff/b2c_top.toml
   --record``).
4. The checks of our own that ``make signoff`` runs after the sign-off, with
   their broken inputs: at least ``flat-timing``, ``scan-sim-slice``,
   ``scan-sim-top`` and ``pin-order`` for a layout ECO, and ``four-state`` for
   a functional one.
5. A run record in ``runs/``: the cause, the edit, the slack before and after
   from ``eco_before.txt`` and ``eco_summary.txt``, and what was not rerun.

On the release
--------------

The ECO stage was last used for a failure that a report called for on run
R7: sign-off S12 failed ``electrical`` on six pins of ``scan_en``'s buffer
tree, and the stage now swaps the delay cells in the trees of the inputs that
every mode holds constant for BUFx2 (456 cells at the top). That change went
through the steps above: ``make eco-top``, the partial sign-off S13 on the
changed layout R8, and then the whole sign-off of both levels (S14 and S15,
``runs/release.rst``), which rebuilt the top from an empty build folder and
reproduced R8's routed database byte for byte as run R9.

The sign-off of the release layouts calls for no further change: every check
of S14 and S15 passes, and so does every check of our own except the flat
check's clock insertion at SS, which no ECO can reach because it is set by
the trunk and tree structure (``signoff/pending``). No ECO was therefore made
on the release layouts. The 44,406 hold buffers at the top that no mode needs
(``runs/cell_counts.rst``) are a candidate for a later power ECO, which would
remove them and repair hold again, with a whole sign-off of the top after it.
