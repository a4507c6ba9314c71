Stage stamps
============

ORFS decides what to rebuild from file dates. In a fresh checkout every source
is newer than the databases in ``build/flow``, so ORFS started again from
synthesis. A change to a project script that ORFS does not list as a
prerequisite, such as ``flow/scripts/clock_trunk.tcl`` (sourced through
``PRE_CTS_TCL``), reran nothing at all.

The flow targets now decide by content. ``flow/stage_stamps.py`` computes a
stamp for each stage, a SHA-256 over a list of the stage's inputs:

- the previous stage's stamp, so that a change carries down the flow,
- the value of every setting that the stage reads, as ORFS's make evaluates it
  (``print-ISSUE_VARIABLES``), with the checkout and the work area written as
  ``$REPO`` and ``$WORK``,
- the content of every file that those settings name (RTL and include folder,
  SDC, hook scripts, Liberty and LEF files), and of every file that the stage's
  scripts source, found by reading their ``source`` and ``read_sdc`` lines.

A stage reads the settings that ORFS's ``variables.yaml`` gives to it, because
ORFS erases every other listed setting at each step. A setting that the file
gives to no stage (the ``LUGWORM_*`` settings, ``FASTROUTE_TCL``,
``CAP_MARGIN``) belongs to every stage whose scripts name it. The stamp and
the list are written to ``stamps/<stage>.sha`` and ``stamps/<stage>.txt``
beside the databases. The stages are defined in ``flow/stage_stamps.ini``.

Operation
---------

Every flow target (``make synth`` to ``make finish``, and ``make ci-flow``)
first runs the check (``make flow-stamps``), which goes through the stages in
order. A stage is kept when its stored stamp equals the computed one and its
outputs exist. The kept outputs are dated in build order, newer than every
input, so ORFS also takes them as up to date. At the first stage whose stamp
differs or is missing, the results, logs and reports of that stage and of
every later stage are removed. Each stage's ORFS target then runs only if the
stage was not kept, and its stamp is written once it ends with all of its
outputs in place. ``make ci-flow`` stops placement at ``3_3_place_gp.odb``, so
it stamps placement that far, and a later ``make place`` goes on from there.

If your work area holds databases built before the stamps existed, the check
stops rather than remove them. Run ``make flow-adopt`` to stamp them as built
from the current inputs, or ``make flow-clean`` to start again. Adopt only
databases that you know were built from the checkout as it stands.

The tool has four commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Use
   * - ``check``
     - keep or clear each stage before ORFS runs
   * - ``run STAGE [--upto OUTPUT] -- COMMAND``
     - run the command unless the stage is kept, then stamp the stage
   * - ``adopt``
     - stamp the existing outputs as built from the current inputs
   * - ``show STAGE``
     - print the list of inputs and the stamp of a stage

To see what goes into the clock tree stage, for example, run
``python3 flow/stage_stamps.py --work build/flow --config flow/config.mk show cts``.

Adding a stage
--------------

A stage that the project runs outside ORFS's targets (an ECO on the routed
database, for example) is defined in a file of its own and passed with
``--definitions flow/stage_stamps.ini --definitions <file>``. Its section
name is the stage name, and the keys are:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``after``
     - the stage it follows, which also sets the stamp it builds on
   * - ``orfs``
     - the stage in ``variables.yaml`` whose settings it reads; without it, every setting that its scripts name
   * - ``scripts``
     - ORFS step scripts, in ``SCRIPTS_DIR``
   * - ``files``
     - project files, relative to the checkout or with ``${VARIABLE}``
   * - ``variables``
     - settings read outside any script, such as make rules
   * - ``outputs``
     - results in build order (``logs/`` for a log that ORFS uses as a target)
   * - ``optional``
     - outputs that a run need not write
   * - ``remove``
     - what a redo deletes, under ``results/``, ``logs/`` or ``reports/``

Note that every stage after the new one then builds on its stamp, so the
target that runs the flow must also run the new stage. A stage in a variant
of its own is run with ``--variant`` and only its own definitions, and
``--previous`` names the stored stamp it builds on (the base variant's
``stamps/finish.sha``, for example). Settings that its make rule gives ORFS on
the command line are passed with ``--make-arg`` as well, so that they are part
of the stamp. A file that a script reads from the work area is a database and
is left to the previous stamp.

Special cases
-------------

- The thread count and the paths of the work area are part of no stamp.
- ``LAYER_PARASITICS_FILE`` is sourced whenever a stage loads its design,
  including the one that writes ``1_synth.odb``, so a change in
  ``flow/scripts/layer_rc.tcl`` reruns the flow from synthesis.
- ORFS merges the GDS again on every ``make finish``, because its rule for
  the merged GDS depends on a phony target. A kept finish stage therefore
  does not call ORFS.
- ``make -n`` prints the stage commands and runs none of them, the check
  included.

Results
-------

The databases of ``route-2`` were copied into a separate work area as variant
``base`` and adopted. They were built by earlier scripts than the current
checkout, so their stamps only exercise the mechanism and say nothing about
those databases.

A fresh ``git clone`` with ``build/`` linked to that work area ran no stage
(``make route``, 16 s with the cell report after synthesis; ``make finish``,
18 s). ORFS's own ``make -q route`` failed before the check and passed after
it:

::

    Stamps: synth      kept
    ...
    Stamps: finish     kept
    Stamps: synth      kept, not run
    ...
    Stamps: route      kept, not run

A changed comment in ``flow/scripts/global_route_layers.tcl`` reran routing
from global route. The job was stopped once ORFS had started the step:

::

    Stamps: cts        kept
    Stamps: grt        redo, changed flow/scripts/global_route_layers.tcl (8 files removed)
    Stamps: route      redo, follows grt (11 files removed)
    Stamps: finish     redo, follows grt (23 files removed)
    Stamps: cts        kept, not run
    Running global_route.tcl, stage 5_1_grt

A changed comment in ``flow/scripts/clock_trunk.tcl`` left ORFS's
``make -q cts`` passing, while the check redid the clock tree:

::

    Stamps: place      kept
    Stamps: cts        redo, changed flow/scripts/clock_trunk.tcl (16 files removed)
    Stamps: grt        redo, follows cts

In an empty work area ``make ci-flow`` reported every stage as ``redo, no
stamp`` or following synthesis and ran to its end in about 40 minutes, with
no error in the flow logs and every constraint, layout and floorplan check
passed. Synthesis and the floorplan got the same stamps as the adopted copy
(``525fcdad91dc`` and ``5b3b1f5c3f8b``), and placement was stamped up to
global placement. A following ``make place`` went on from there, and was
stopped once ORFS had started resizing:

::

    Stamps: floorplan  kept
    Stamps: place      kept up to 3_3_place_gp.odb, ORFS goes on from there
    Stamps: cts        redo, follows place
    Stamps: floorplan  kept, not run
    Running resize.tcl, stage 3_4_place_resized

A second ``make ci-flow`` then kept synthesis, the floorplan and placement up
to global placement, and ran only its checks (69 s).

.. list-table::
   :header-rows: 1

   * - Case
     - ORFS by dates
     - With stamps
   * - Fresh clone, ``make route``
     - everything again, from ``do-yosys-canonicalize``
     - no stage, 16 s
   * - Comment in ``global_route_layers.tcl``
     - global route onwards
     - global route onwards
   * - Comment in ``clock_trunk.tcl``
     - nothing
     - clock tree onwards
   * - Empty work area, ``make ci-flow``
     - every stage
     - every stage, plus about 2 s for the check and 2 s per stage

Three bad inputs stopped the tool with an error: a ``source`` line in a
project script whose file cannot be found, databases without stamps, and a
stage command that ended without writing its outputs.

Not checked
-----------

The clock tree, routing and finish stages were not run to their ends under
the stamps, so their stamps after a run of their own are untested. Neither
``make ci`` as a whole nor ``make signoff`` was run.
