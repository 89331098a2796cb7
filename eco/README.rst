ECO 1
=====

ECO 1 added the skipped-update flag (``STATUS`` bit 5) to release 1.2.2's top
as a metal-only change on its spare cells. Its RTL and testbench changes are
now part of ``rtl/`` and ``tb/``, and both grades are laid out from them, so
make no longer reads these files.

The patches, ``eco1.mk`` and the stage scripts in the flow's
``bsync_top_eco1`` folder are kept as they ran for release 1.3. They build
only at commit 352b4ce, where ``Makefile`` includes ``eco1.mk``.
