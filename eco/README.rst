ECO 1
=====

ECO 1 added the skipped-update flag (``STATUS`` bit 5) to release 1.2.2's top
as a metal-only change on its spare cells, and made release 1.3. Its RTL and
testbench changes are now part of ``rtl/`` and ``tb/``, and both grades are
laid out from them, so make no longer reads these files.

The change's files are kept as they ran:

* the patches and ``eco1.mk`` in this folder,
* the stage scripts in ``flow/bsync_top_eco1/``,
* the design file ``designs/bsync_top_eco1.json``,
* the sign-off configuration ``signoff/bsync_top_eco1.toml`` and its limits
  ``signoff/bsync_top_eco1.limits.toml``,
* the picture of the change ``runs/bsync_top_eco1_change.png``,
* the mask comparison ``scripts/mask_diff.py`` and the masks rule of
  ``tests/tapein.mk``.

They build only at commits 0fbdcb6 (release 1.3) and 352b4ce (release 2.0),
where ``Makefile`` includes ``eco1.mk``.
