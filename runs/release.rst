Release 1.0 bars (run 10)
=========================

``signoff run --release`` ran on both configurations on the clean clone of
run 10 (commit 66734a1, its databases and GDS, and the ``runs/signoff.csv``
that run 10 recorded), at ``-j 5`` each, side by side:

.. code-block:: text

   signoff run signoff/hayange_dpp.toml --release -j 5 --out build/signoff/release_frozen
   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hayange_dpp_eco.toml --release -j 5 --out build/signoff/release_eco
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist. The ``record`` check,
which run 10 itself could not compare since it wrote the file, passed in
both: the main figures lie within 2% of those recorded.

Not applicable, with sign-off's reasons: ``frozen`` at the frozen level (it
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no project fault is listed).

Release 1.1 bars (run 12)
=========================

``signoff run --release`` ran on the three configurations of run 12 in the
same build folder as its sign-off runs (flow of commit 5aaaecf, metal ECO
script of commit 45ee1bd), at ``-j 3`` or ``-j 4`` beside other runs:

.. code-block:: text

   signoff run signoff/hayange_dpp.toml --release --out build/signoff/release_hayange_dpp
   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hayange_dpp_eco.toml --release --out build/signoff/release_hayange_dpp_eco
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/hayange_dpp_metal_eco.toml --release --out build/signoff/release_hayange_dpp_metal_eco
   SIGNOFF PASS hayange_dpp_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults



Nothing was open. The frozen and discard runs started after their
``--record`` runs had written ``runs/signoff.csv``. The metal run started
beside the metal level's ``--record`` run, and its ``record`` check, which
runs last, passed 19 of 19 items once that run had written its rows. The
metal run read its configuration before ``layers`` was added to the
``[frozen]`` table (see ``runs/metal_eco.rst``).

Run 12 alone did not declare release 1.1: its build folder was empty when
it started on this machine, but placement, scan and the hold fix were run
again in it after the script faults of ``runs/spares.rst``.

Release 1.1 bars (run 13)
=========================

Run 13a (``signoff_run13.rst``) rebuilt the three databases with a plain
``make signoff`` from a clean checkout and an empty build folder, taken on
once after the make-rule fix of commit 7b71392. Its databases are run 12's,
byte for byte. ``signoff run --release`` then ran on the three
configurations in that clone, at ``-j 4`` each, side by side:

.. code-block:: text

   SIGNOFF PASS hayange_dpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hayange_dpp_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open, and each ``record`` check passed 19 of 19 items. Release
1.1 is the flow of commit 7b71392.
