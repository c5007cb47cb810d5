Raster width from the first synthesis
=====================================

``RASTER_WIDTH`` may be 8 or 16. The first synthesis of the full RTL, at
width 16, gave 42,921 cells (35,856 logic cells, 2,928 buffers and 4,137 ties)
and 5,217 µm² of standard cells, which sized the outline. Both widths were
then synthesized from the RTL of commit 44bca3e with ``make synth``
(``RASTER_WIDTH=8`` in a separate build folder for the second):

============== =========== ======= ===== ========== ================
RASTER_WIDTH   Logic cells Buffers Ties  All cells  Area incl. macros
============== =========== ======= ===== ========== ================
16             35,054      2,754   4,137 41,945     22,708 µm²
8              29,674      2,338   4,040 36,052     22,043 µm²
============== =========== ======= ===== ========== ================

The planned size is about 50,000 cells, so width 16 is the nearer. It also
keeps the raster at 4 cycles per bin, which the workload run measures
(``FIGURE raster_cycles_per_bin 4``). The difference is almost all in the
raster, whose own count was 25,103 generic cells at 16 and 16,088 at 8. The
ties hold the scan inputs low until the chains are stitched. Width 8 was
checked only by a unit bench of the raster during development, which is not
kept in the repository. The committed bench runs width 16 alone, since it may
not override parameters.
