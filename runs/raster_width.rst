Raster width from the first synthesis
=====================================

``RASTER_WIDTH`` may be 8 or 16. Both were synthesized from the same RTL with
``make synth`` (``RASTER_WIDTH=8`` in a separate build folder for the second):

============== =========== ======= ===== ========== ================
RASTER_WIDTH   Logic cells Buffers Ties  All cells  Area incl. macros
============== =========== ======= ===== ========== ================
16             35,856      2,928   4,137 42,921     22,829 µm²
8              29,166      2,212   4,040 35,418     21,984 µm²
============== =========== ======= ===== ========== ================

The planned size is about 50,000 cells, so width 16 is the nearer. It also
keeps the raster at 4 cycles per bin, which the workload run measures
(``FIGURE raster_cycles_per_bin 4``). The difference is almost all in the
raster, whose own count was 25,103 generic cells at 16 and 16,088 at 8. The
ties hold the scan inputs low until the chains are stitched. Width 8 was
checked only by a unit bench of the raster during development, which is not
kept in the repository. The committed bench runs width 16 alone, since it may
not override parameters.
