Hand-off views
==============

Chip integration takes Skua-RS as two hardened levels: the partition
``filter_bank``, placed four times, and the top ``skua_rs``, whose GDS already
holds the four partitions. ``make handoff`` writes the views of each level into
``build/handoff/<level>/`` from the level's final layout
(``build/<level>/final/``) and from its sign-off run (``build/signoff/<level>/``).
The layout must have been signed off, because the manifest step refuses a GDS
other than the one that sign-off read.


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Made from
   * - ``<level>.gds``
     - layout with fill, as signed off
     - ``final/final.gds``
   * - ``<level>.lef``
     - abstract: pins with layers and edges, obstructions per layer
     - final database, in the layout tool
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode, one corner each
     - final database and the flow's extraction, one layout-tool session a
       corner
   * - ``<level>.v``
     - netlist for timing and simulation, without fillers and taps
     - final database
   * - ``<level>.lvs.v``
     - netlist for LVS, with every cell and the supply pins
     - final database
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each extraction corner
     - sign-off's extraction (``parasitics/<corner>.spef``)
   * - ``<level>.<mode>.<corner>.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner (``SS``,
       ``TT``, ``FF``) in standard SDC
     - ``constraints/<level>.<mode>.sdc``, in an OpenSTA session of one corner
       on the hand-off extraction
   * - ``MANIFEST``
     - run, layout commit, commit of the views, size and sha256 of each file
     - all of the above
   * - ``README.rst``
     - routing over the blocks, models and modes
     - ``views/README.rst``

The SPEF files are the extraction that sign-off timed, not the flow's own. In
runs 018 and 022 sign-off wrote the same extraction for all three corners, so
the three files of a level are equal. The layouts contain no decap cells, so
the timing netlist leaves out only fillers and taps (every master without a
signal pin). On run 018 it was found equal, apart from the order of the
macros' pins, to the netlist that sign-off wrote from the same layout.

The notes that travel with the views (``views/README.rst``) state what the chip
may route over each level and what the shift mode needs in place of the timing
models.


Committed views
---------------

The LEF, Liberty and standalone SDC files of both levels are committed in
``views/<level>/``. ``make handoff-views`` builds them and copies them there.
Their first lines name the run whose layouts they come from, which is set for
each level by ``HANDOFF_RUN_<level>`` and ``HANDOFF_LAYOUT_COMMIT_<level>`` in
``scripts/handoff.mk``. These settings are renewed in the same commit as the
views. The committed views are the partition's of run 024 (layout commit
ebdb9dd) and the top's of run 026 (layout commit 446aa36), which is run
024's top with a hold stage after its eco stage.

``make signoff`` builds the views of each level into ``build/handoff/`` before
that level's sign-off run, and the ``[[rebuilt]]`` entries of
``signoff/filter_bank.toml`` and ``signoff/skua_rs.toml`` compare them with the
committed ones. A layout that changes the views therefore fails sign-off until
its views are committed.

To build from another build folder, name it and a folder of your own for the
output, for example::

   make handoff handoff-check BUILD=<build folder of the run> HANDOFF_DIR=build/handoff

The views of run 018 were made that way.


Abstracts
---------

The LEF is written by the flow's views script (``flow/common/views.tcl``), so
the partition's abstract keeps its M6 strip open as the top uses it. At the top
the supply straps above the signal layers (M8 and M9) become pins of ``VDD``
and ``VSS``, and only the space between them is obstructed on those layers.
``scripts/handoff.py`` adds the M8 shapes and cuts the M8 and M9 obstructions,
taking the straps from the layout's special wiring.


Timing models
-------------

Each model is written in a session with one corner loaded from
``constraints/<level>.views.sdc``, which holds the functional constraints
without driving cells, because the model would otherwise count the clock
port's driver into every arc. The top's models time the partitions by the
partition views that the top was built with. The view step fails unless every
clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``, which
give the insertion delay.

The models rest on the flow's extraction (``final/final.spef``), not on
sign-off's, so that they can be built before sign-off runs and compared by it.


Standalone constraints
----------------------

The project's constraints source a Tcl file of the sign-off tool
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` counts each port budget
from the register whose clock arrival lies nearest the mean arrival at the
registers of that clock. Integration does not have that file, so the
standalone files are written by the timer's ``write_sdc`` after it has read an
extraction and one corner's libraries with the layout, and has sourced the
project's constraints (``scripts/handoff_sdc.tcl``). Every value is then a
number, and each port budget names its reference register with
``-reference_pin``. The first line gives the units (``set_units -time ps
-capacitance fF``).

The session repeats sign-off's timing session in the three respects that
decide which register is named:

- One corner a session, so one file for each mode and corner. With several
  corners loaded, ``at_mean_arrival`` picks the register whose worst distance
  from the mean over the corners is least; sign-off times one corner a
  session and picks at each corner the register nearest that corner's mean.
- The layout in the session. ``at_mean_arrival`` leaves the macros' clock pins
  out of the mean only where it finds them as blocks in a layout database.
  Without one, a register file's clock pin counted as a register and was
  named as the agent clock's reference.
- An extraction made as sign-off's is (``flow/common/handoff_extract.tcl``):
  the final DEF with the kit's rules, and the platform's via resistances set
  on the cut layers.

Both the extraction and the SDC session run in the open OpenROAD, the timer
that sign-off runs; ``tools/README.rst`` gives what the layout tool did in
their place. On the same DEF and rules the layout tool's extractor gave a
median 12% more total capacitance per net than sign-off's extraction (22,847
nets of run 022's top), while the open OpenROAD gave the same totals on every
net. The flow's own extraction (``final/final.spef``, which the timing models
rest on) is the layout tool's, so the flow's last figures are pessimistic
against sign-off's in this respect.

The files of run 022 name, at every mode and corner of both levels, the
reference registers that sign-off's timer named in the constraints it wrote
back (``timing/<mode>/<corner>/effective.sdc``). Before this, one file a mode,
written in OpenSTA alone on the flow's extraction, gave the top's functional
setup as +22.5, +140.1 and +206.4 ps against sign-off's +20.4, +142.9 and
+210.3 ps at SS, TT and FF. The three files of a mode differ only in their
``-reference_pin`` names and their first line.

With the units and the reference registers set aside, the standalone files of
run 018 hold line for line the constraints that sign-off's timer wrote back at
each mode and corner (``timing/<mode>/<corner>/effective.sdc``). This was
compared once, when the files were first made, and is not part of a check.

``scripts/check_sdc.tcl`` then reads each file in a Tcl interpreter that knows
only the standard SDC commands and the object queries. It fails on a
``source``, on any other command, on a variable, on a command nested in another,
and on a period or a delay that is not a number. ``list``, with which the timer
groups objects, is allowed. The rule fails if the timer printed any warning
other than the kit's own Liberty notes while it read the constraints.

The kit's clock gate cells pass the clock only under a ``when`` condition
(``(ENA) + (!ENA * SE)``). OpenSTA reads it as unknown once ``scan_en`` is held
at 1 and then leaves every register behind a clock gate untimed in the shift
mode. The standalone SDC is written, and the check below is run, with run-time
copies of the kit's sequential libraries in which that condition is removed, as
sign-off does. Integration must do the same in such a timer, or the shift
mode's hold on the gated registers goes unchecked. Without the copies the
partition's shift-mode hold on run 018 read 2.5 ps (SS) and 2.1 ps (FF) better
than sign-off's.


Integration check
-----------------

``make handoff-check`` times each level as integration would, in OpenROAD
sessions that open no layout database. A session reads the kit's LEF and the
hand-off LEF of the level and of its partitions, the kit's Liberty of one corner
with the hand-off models, the timing netlist, the SPEF of that corner and the
standalone SDC of one mode. It times the design with on-chip variation, and
recovery, removal and clock gating checks, as sign-off does. Every mode and
corner gets a session of its own, up to ``HANDOFF_JOBS`` at a time.

A session fails if a block's LEF and Liberty do not have the same pins in the
same directions, if the top's LEF does not have exactly the netlist's ports, or
if a driver of a loaded net has no parasitics. Outputs that the top leaves open
and partition inputs that nothing reads are counted apart. The worst setup and
hold slack are compared with ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` of the level's sign-off ``report.json``. A
missing figure, a session that stops or times out, and a report that cannot be
read are failures.

The tolerance is 0.5 ps. The standalone files name the reference registers
that sign-off names (Standalone constraints, above), the SPEF is sign-off's
extraction, and the netlist and views come from the same layout, so every path
should agree to the 0.1 ps of the reports; 0.5 ps leaves room for rounding in
the models' tables. Up to run 022 the tolerance was 2 ps, set for one file a
mode whose reference registers differed from sign-off's; the top then missed
it in functional setup by up to 3.9 ps.

The table gives the worst slack of the committed views of run 026 (the
partition's are run 024's, rebuilt byte for byte), in ps, against run 026's
sign-off (``build/signoff/<level>/report.json``). Each session also found the
LEF and Liberty pins alike and every loaded net annotated.

.. list-table:: Integration check on run 026 (``make handoff-check``)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Sign-off setup
     - Hold
     - Sign-off hold
     - Largest difference
   * - ``filter_bank``
     - func
     - SS
     - +72.5
     - +72.5
     - +37.0
     - +37.0
     - 0.0
   * - ``filter_bank``
     - func
     - TT
     - +127.3
     - +127.3
     - +23.0
     - +23.0
     - 0.0
   * - ``filter_bank``
     - func
     - FF
     - +154.2
     - +154.2
     - +14.3
     - +14.3
     - 0.0
   * - ``filter_bank``
     - shift
     - SS
     - +9129.5
     - +9129.5
     - +37.0
     - +37.0
     - 0.0
   * - ``filter_bank``
     - shift
     - TT
     - +9184.3
     - +9184.3
     - +23.0
     - +23.0
     - 0.0
   * - ``filter_bank``
     - shift
     - FF
     - +9211.2
     - +9211.2
     - +14.3
     - +14.3
     - 0.0
   * - ``skua_rs``
     - func
     - SS
     - +72.3
     - +72.3
     - +28.7
     - +28.7
     - 0.0
   * - ``skua_rs``
     - func
     - TT
     - +177.7
     - +177.7
     - +15.8
     - +15.8
     - 0.0
   * - ``skua_rs``
     - func
     - FF
     - +230.4
     - +230.4
     - +10.8
     - +10.8
     - 0.0
   * - ``skua_rs``
     - shift
     - SS
     - +213.5
     - +213.5
     - +28.7
     - +28.7
     - 0.0
   * - ``skua_rs``
     - shift
     - TT
     - +380.6
     - +380.6
     - +15.8
     - +15.8
     - 0.0
   * - ``skua_rs``
     - shift
     - FF
     - +468.3
     - +468.3
     - +10.8
     - +10.8
     - 0.0

``make handoff-faults`` runs the checks on bad inputs, each of which must fail
for its stated reason: an SDC with a ``source``, a variable, a non-numeric
period, a command of the project's constraints (``port_budget``) and a nested
exception (``tests/cases/handoff/not_standalone.sdc``), the top's functional SDC
with a 900 ps ring clock (``skua_rs.func.SS.sdc``), and the top's LEF without
the pin ``reg_ack``. All three were caught on run 022's views.


Limits
------

- The models hold the functional mode only. The shift mode is timed from the
  netlist, as ``views/README.rst`` states.
- The models leave out path exceptions with ``-to`` or ``-through``. At both
  levels these bound the clock-domain crossings inside the block and do not
  touch a port.
- The standalone SDC names registers inside the block, so it applies to the
  netlist and not to the models, and each file holds for its own corner.
- The three SPEF files of a level are one extraction. A corner-dependent
  extraction would need the sign-off extraction to provide one.
- The partition's M6 obstruction also covers its M6 supply pins below the strip,
  so they can be reached only from M7.
