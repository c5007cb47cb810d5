Runs
====

Runs 1 to 3 were made with ``make place``, runs 4 and 5 with
``make gds`` and runs 7 on with ``make signoff`` (run 12 with its stages,
``make gds``, ``make eco`` and ``make metal``, then ``signoff run``; runs 9 and 10 on a clean
clone at commits b4bca44 and 66734a1, whose build folder was empty when
the first run on it started at af19120; run 11 on a fresh clone of
5cefa86 with an empty build folder), on this machine at 8 threads,
slow corner (SS, 0.63 V, 100 C), func mode, with scan flops, clock gates,
5% derates (10% on the macros) and 35 ps setup uncertainty. Before the clock
tree the clocks are ideal, so the hold column of run 3 only shows that hold is
not yet judged. The figures of runs 4 and 7 to 13 are sign-off's own (extracted
parasitics, every corner), with the DRC count of rules beyond the stock
blocks' from its deck. Those of runs 5 and 6 are the flow's extracted
report, and sign-off was not run on them. Run 6 is the flow of run 5
rebuilt from a clean build folder, which gave the same routed figures, with
the hold fix stage added.

=== ============ ========== ========== ========== ========== ======== ===== ========== ========================
Run RTL          Stage      WNS (ps)   TNS (ps)   Hold (ps)  Overflow DRC   Area (µm²) Record
=== ============ ========== ========== ========== ========== ======== ===== ========== ========================
1   before       placement  -268.9     -20,061.8  n/a        n/a      n/a   not kept      ``place_raster_select``
    30fcb26
2   before       placement  +87.6      0          n/a        n/a      n/a   23,538     ``place_raster_select``
    30fcb26
3   44bca3e      placement  +44.5      0          -6.3 ideal n/a      n/a   23,448     ``place_first_full``
4   44bca3e      routed     +14.7      0          -4.1 FF    0        369   23,207     ``signoff_first``
5   44bca3e      routed     +8.4       0          -4.3 FF    0        n/a   23,277     ``signoff_first``
6   44bca3e      hold fix   +9.8       0          +6.2 FF    0        n/a   23,278     ``hold_fix``
7   44bca3e      hold fix   +24.8      0          +6.1 FF    0        0     23,308     ``signoff_second``
8   44bca3e      hold fix   +19.6      0          +4.4 FF    0        0     23,307     ``signoff_final``
9   44bca3e      hold fix   +12.9      0          +8.4 FF    0        0     23,305     ``signoff_run10``
    ECO          ECO        +12.9      0          +8.4 FF    0        18    23,309     ``signoff_run10``
10  44bca3e      hold fix   +12.9      0          +8.3 FF    0        0     23,305     ``signoff_run10``
    ECO          ECO        +11.0      0          +8.3 FF    0        0     23,309     ``signoff_run10``
11  44bca3e      hold fix   +12.9      0          +8.3 FF    0        0     23,305     ``signoff_run10``
    ECO          ECO        +11.0      0          +8.3 FF    0        0     23,309     ``signoff_run10``
12  44bca3e      hold fix   +12.3      0          +5.3 FF    0        0     23,375     ``spares``
    spares
    ECO          ECO        +12.4      0          +5.5 FF    0        0     23,379     ``spares``
    NO_CULL      metal ECO  +12.4      0          +5.2 FF    0        0     23,379     ``metal_eco``
13  44bca3e      hold fix   +12.3      0          +5.3 FF    0        0     23,375     ``signoff_run13``
    spares
    ECO          ECO        +12.4      0          +5.5 FF    0        0     23,379     ``signoff_run13``
    NO_CULL      metal ECO  +12.4      0          +5.2 FF    0        0     23,379     ``signoff_run13``
14a fast, speed  placement  -1.4       n/a        n/a        n/a      n/a   n/a        ``fast_grade``
14b fast, speed  placement  +28.5      n/a        n/a        n/a      n/a   n/a        ``fast_grade``
14  fast, speed  tree       -25.6      n/a        n/a        n/a      n/a   n/a        ``fast_grade``
15  fast, area   placement  +44.9      n/a        n/a        n/a      n/a   n/a        ``fast_grade``
15  fast, area   hold fix   +11.5      0          +10.0 FF   0        0     24,903     ``fast_grade``
16  fast, area   hold fix   +25.3      0          +6.2 FF    0        0     24,888     ``fast_grade``
17  fast, area   hold fix   +25.3      0          +6.2 FF    0        0     24,888     ``fast_grade``
18  44bca3e      hold fix   +12.3      0          +5.3 FF    0        0     23,375     ``signoff_run18``
    spares
    ECO          ECO        +12.4      0          +5.5 FF    0        0     23,379     ``signoff_run18``
    NO_CULL      metal ECO  +12.4      0          +5.2 FF    0        0     23,379     ``signoff_run18``
    fast, area   hold fix   +25.3      0          +6.2 FF    0        0     24,888     ``signoff_run18``
19  44bca3e      hold fix   +12.3      0          +5.3 FF    0        0     23,375     ``signoff_run18``
    spares
    ECO          ECO        +12.4      0          +5.5 FF    0        0     23,379     ``signoff_run18``
    NO_CULL      metal ECO  +12.4      0          +5.2 FF    0        0     23,379     ``signoff_run18``
    fast, area   hold fix   +25.3      0          +6.2 FF    0        0     24,888     ``signoff_run18``
20  fast, scope  placement  +38.5      n/a        n/a        n/a      n/a   n/a        ``synth_lever``
21  fast, speed  placement  +28.5      n/a        n/a        n/a      n/a   n/a        ``fast_grade``
22  fast, area   hold fix   +16.3      0          +7.1 FF    0        n/a   24,894     ``clock_tree_fast``
23  fast, scope  tree       n/a        n/a        n/a        n/a      n/a   n/a        ``clock_tree_fast``
24  fast, scope  tree       n/a        n/a        n/a        n/a      n/a   n/a        ``fast_recovery``
25  44bca3e      hold fix   +12.3      0          +5.3 FF    0        n/a   23,375     ``fast_recovery``
    spares
    ECO          ECO        +12.4      0          +5.5 FF    0        n/a   23,379     ``fast_recovery``
    NO_CULL      metal ECO  +12.4      0          +5.2 FF    0        n/a   23,379     ``fast_recovery``
26  fast, scope  hold fix   +11.8      0          +7.2 FF    0        0     23,989     ``fast_recovery``
27  44bca3e      hold fix   +12.3      0          +5.3 FF    0        0     23,375     ``signoff_run27``
    spares
    ECO          ECO        +12.4      0          +5.5 FF    0        0     23,379     ``signoff_run27``
    NO_CULL      metal ECO  +12.4      0          +5.2 FF    0        0     23,379     ``signoff_run27``
    fast, scope  hold fix   +11.8      0          +7.2 FF    0        0     23,989     ``signoff_run27``
28  fast, scope  tree       n/a        n/a        n/a        n/a      n/a   n/a        ``clock_paths_p7``
29  fast, scope  tree       n/a        n/a        n/a        n/a      n/a   n/a        ``clock_paths_p7``
30  fast, scope  hold fix   +5.4       0          +7.8 FF    0        0     24,012     ``clock_paths_p7``
=== ============ ========== ========== ========== ========== ======== ===== ========== ========================

Runs 1 and 2 were made on working copies of the raster between the first
two commits and are kept because they decided the raster's slot select. The
area is the standard-cell and macro area that ``report_design_area`` gives,
over a core of 44,546 µm².

The sizing runs for ``RASTER_WIDTH`` are in ``raster_width.rst``.

Run 12 is ``make gds`` and ``make eco``, ``make metal`` on commit 5aaaecf from
an empty build folder on a new machine, with 40 spare groups in the base,
and ``signoff run --record`` on each level. It has a third row, the NO_CULL
metal ECO on the discard database. Its records are ``spares.rst``,
``metal_eco.rst``, ``paths_run12.rst`` and ``handoff_early_arcs.rst``.

Run 13 is a plain ``make signoff`` on a clean clone of commit 7599489 with
an empty build folder, stopped once at the metal stage by a make-rule fault
and taken on at commit 7b71392 in the same folder, then ``make handoff``
and ``signoff run --release`` at each level. Its databases are run 12's,
byte for byte, so its rows repeat run 12's figures. A second clone (13b,
commit 7b71392) was stopped at the hold fix. The record is
``signoff_run13.rst``.

Runs 14 to 17 are the 1 GHz grade, ``hayange_dpp_fast`` (release 1.1's
function, NO_CULL RTL, at 1000 ps; "speed" and "area" name the synthesis
script), built by ``mk/fast.mk`` in one build folder on this machine; their WNS
is at 1000 ps, and their area is sign-off's cell area plus the macros'
17,977 µm². Run 14 stopped at global route, run 15 signed off with one
check failed (``clocks``), run 16 passed sign-off but its M9 pins had moved,
and run 17, with the pins kept, passed sign-off and ``--release``.
Their record is ``fast_grade.rst``; the released levels' rebuild beside them
is at its end.

Run 20 is the grade with the area script on the raster's edge setup and
corner cones only (``ABC_AREA_SCOPE``), taken to placement by
``make fast-classes``. Its record is ``synth_lever.rst``.

Runs 21 to 26 belong to release 1.3 (``fast_recovery.rst``). Run 21 rebuilt
the lever placements 14a and 14b from an empty folder (the row is 14b's;
14a gave -0.3 ps on the raster). Run 22 is the first balancing loop on
release 1.2's netlist, taken through the hold fix (flow figures with the
extracted parasitics; register skew 74.6 ps at SS). Run 23 is the tree
stage on the lever netlist, which stopped: the first loop on eleven SRAM
leads under the window, release 1.2's group balance on groups after the
mean. Run 24 is the padding trial on that tree, dropped. Run 25 is the
released levels rebuilt with this release's scripts, byte for byte run 19,
so its rows repeat run 19's figures without a new sign-off. Run 26 is the
grade with the scoped synthesis and the judged loop, signed off; its area
is sign-off's cell area plus the macros. Run 27 is ``make release`` of the
four levels at commit 2b96491 on a fresh clone beside the project's
checkout with an empty build folder; its databases are those of runs 25
and 26, byte for byte (``signoff_run27.rst``).

Runs 28 to 30 are the trials for review row P7 on the grade, none of them
released (``clock_paths_p7.rst``): run 28 is attempt 2 (root delay before
balancing), whose tree stage stopped; run 29 is attempt 3 (root delay after
balancing, SRAMs re-tapped to 148 to 180 ps), whose tree stage stopped;
run 30 is attempt 3b (window 140 to 185 ps), signed off in a plain run
(28 checks, ``lock`` not applicable in the trial worktree).

Runs 18 and 19 are ``make release`` of the four levels (commit 1d38f96)
on fresh clones, each with an empty build folder; their databases are
those of runs 12 and 17, byte for byte, so their rows repeat those
figures. Run 18's clone stood where sign-off finds no lock to compare,
so its ``lock`` check was not applicable; run 19 is the release run.
The record is ``signoff_run18.rst``.

From run 9 on, each run has two rows: the frozen database and the discard
ECO built on it (RTL 44bca3e with ``eco/rtl.patch``). Run 9's ECO row failed
on corner spacing (18 DRC markers, 23 in the routing rules); run 10 passed
at both levels. The records of the runs' decisions are ``reroute.rst``,
``ir_grid.rst``, ``clock_skew.rst`` and ``eco_discard.rst``.
