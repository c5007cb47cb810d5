Runs
====

Every run below was made with ``make place`` on this machine at 8 threads,
slow corner (SS, 0.63 V, 100 C), func mode, with scan flops, clock gates,
5% derates (10% on the macros) and 35 ps setup uncertainty. Before the clock
tree the clocks are ideal, so the hold column only shows that hold is not yet
judged. Global and detailed routing have not been run, so overflow and DRC
are not measured.

=== ============ ========== ========== ========== ========== ======== ===== ========== ========================
Run RTL          Stage      WNS (ps)   TNS (ps)   Hold (ps)  Overflow DRC   Area (µm²) Record
=== ============ ========== ========== ========== ========== ======== ===== ========== ========================
1   before       placement  -268.9     -20,061.8  n/a        n/a      n/a   not kept      ``place_raster_select``
    30fcb26
2   before       placement  +87.6      0          n/a        n/a      n/a   23,538     ``place_raster_select``
    30fcb26
3   44bca3e      placement  +44.5      0          -6.3 ideal n/a      n/a   23,448     ``place_first_full``
=== ============ ========== ========== ========== ========== ======== ===== ========== ========================

Runs 1 and 2 were made on working copies of the raster between the first
two commits and are kept because they decided the raster's slot select. The
area is the standard-cell and macro area that ``report_design_area`` gives,
over a core of 44,546 µm².

The sizing runs for ``RASTER_WIDTH`` are in ``raster_width.rst``.
