.. ---------------------------------------------------------------------------
.. README.rst : functional ECO scripts for a routed top
.. ---------------------------------------------------------------------------

==========================================
Veranda-DFE functional ECO scripts
==========================================

1 Scripts
=========

The scripts in ``scripts/`` change a routed top (the start layout) into the
netlist of a new synthesis without placing or routing it again. A planner
finds the smallest set of new cells, moved inputs and removed cells that
makes the start netlist equal to the new one, and Z3 proves the two equal
at every endpoint. The layout scripts then place the patch on free sites,
join the new flops to the scan chains, repair the new nets and route only
what changed. The top's own eco and finish stages complete the layout.

=====================  =====================================================
script                 purpose
=====================  =====================================================
``unpacked_libs.py``   run-time copies of the SS cell libraries
``netlist_json.tcl``   a mapped netlist as Yosys JSON (Yosys)
``eco_survey.py``      cell places and the nets with little setup slack in
                       the start layout (OpenROAD)
``eco_plan.py``        the patch plan and its proof of equal endpoints
``frozen_table.py``    the ``[frozen]`` table that sign-off compares with
                       the committed one
``eco_patch.py``       new cells, placement, scan, repair and global
                       routing (OpenROAD)
``eco_route.py``       detailed routing of the changed nets (OpenROAD)
``eco_clock.tcl``      clock driver swaps where clock pins come near their
                       slew limit at TT (OpenROAD)
``rerouted_nets.py``   nets whose wiring differs between two DEF files
``timing_table.py``    worst and total negative slack of two sign-off runs
``eco_design.py``      design file of a patched source copy, and the check
                       that released vector cases stay unchanged
``eco_resub.py``       the smallest patch as gates on a few start nets, in
                       ``eco_plan.py``'s format
``eco_spares.py``      a plan mapped onto spare gates, chosen by the spare
                       check's radius rule, and proved again (OpenROAD)
``eco_connect.py``     the spare plan's connections on the start layout
                       (OpenROAD)
``eco_hold_route.py``  the changed nets routed in a scratch session with
                       every other wire held as special wiring (OpenROAD)
``eco_splice.py``      their routing spliced into the connected database
                       (OpenROAD)
``eco_paths.tcl``      worst setup and hold path through each changed net
                       (OpenROAD)
=====================  =====================================================

2 Calling the scripts
=====================

No make stage of the tree calls the scripts. A change writes its own make
file of stages, included from the ``Makefile`` while the change is built,
and its own sign-off configuration. The stages run from the repository root
in a build folder of their own. A change that adds cells runs them in this
order:

1. Synthesize the changed sources with ``flow/veranda_dfe/synth.tcl`` and
   the top's synthesis settings.
2. Write the start netlist (``6_final.v``) and the new synthesis as JSON
   with ``netlist_json.tcl`` (``NETLIST``, ``TOP``, ``JSON``, and ``LIBS``
   holding the unpacked cell libraries, the tile's SS view and the SRAM
   view).
3. Run ``eco_survey.py`` on the start database with the top's route-stage
   settings, ``START_SPEF``, ``SLACK_FLOOR`` (ps), ``SURVEY_PLACES`` and
   ``SURVEY_AVOID``.
4. Run ``eco_plan.py`` with ``--name`` (the prefix of every new cell and
   net), ``--macros dfe_lane fakeregfile_64x64`` and ``--hold scan_en
   test_mode``, then ``frozen_table.py`` on its plan.
5. Run ``eco_patch.py`` with the plan (``PLAN``), ``ECO_NAME``,
   ``SCAN_CHAINS`` (the top's own chains, ``64 65 66 67 68 69 70``),
   ``START_CHAINS``, ``FILL_CELLS`` and the repeater, repair, spacing and
   hold settings that it reads.
6. Run ``eco_route.py`` with ``LOST_PINS`` and ``ROUTE_END_ITER``. Where the
   router stops with DRT-1231, the pins that it names are appended to
   ``LOST_PINS`` and the stage runs again from the same database.
7. Run the top's eco stage (``flow/scripts/eco.tcl``), ``eco_clock.tcl``
   with ``CORNERS=TT``, ``SPEF``, ``CLOCK_SLEW`` and ``SLEW_MARGIN``, and the
   top's finish stage and extraction.

The change then needs a sign-off configuration of its own, whose frozen
table names the start database, and whose constraints name any register
that synthesis named anew (the plan's ``renamed`` list).

The layout scripts take every setting from the environment and stop when
one is missing. Release 1.2's own stages, at tag ``release-1.2``, show a
complete use of the scripts on release 1.1's routed top.

3 Metal-only changes
====================

A change on spare cells keeps every cell where it is, so it needs a patch
of a few gates and routing that moves no other wire. Its stages run in this
order:

#. Synthesis of the changed sources and both netlists as JSON, as above.
#. ``eco_resub.py`` on both netlists, with the spare flops left out of the
   comparison (``--spares spare_``) and ``--name`` as the prefix of every
   new net.
#. ``eco_spares.py`` maps the plan onto the spare gates, takes each from
   the nearest set whose loss keeps every register within the record's
   radius of a whole set, proves the result at every endpoint, and records
   the used cells and the nets that will change. The sign-off
   configuration's ``nets_rerouted`` bound is set from that record before
   any layout is made.
#. ``eco_connect.py`` rewires the start database and stops unless the
   changed nets are exactly the record's.
#. ``eco_hold_route.py`` routes the changed nets with every other routed
   net made special, and ``eco_splice.py`` encodes their DEF routing into
   the connected database.
#. The top's finish stage, then ``rerouted_nets.py --strict`` against the
   start DEF, which stops on any other net whose wiring changed.
#. The SPEF of the final layout, and ``eco_paths.tcl`` on the paths through
   the changed nets after the change's sign-off run.

The change's own checks run ``tools/check_spares.py`` with ``--used`` and
the list of used cells that ``eco_spares.py`` writes. That mode of the spare
check and the rerouted-net stop are tested on a final top by two make
targets, which neither ``make signoff`` nor CI runs, since the current
layout needs no ECO. ``make eco-spares-bad-input``
lists one unused spare, and leaves unlisted a spare taken off its tie.
``make eco-rerouted-bad-input`` alters one net's wiring in a copy of the
final DEF. Each check must pass on the layout as built and fail on the bad
input.

Release 2.2's stages (ECO 2, ``doc/plan.rst`` section 11) are kept at
commit ``16c3143`` (tag ``release-2.2``), where they still build on release
2.1's routed top. The two bad-input targets were last run at commit ``5741a70``,
on release 2.1's final top.
