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
