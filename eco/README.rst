Release ECOs
============

Release 1.3.1 was a metal-only ECO on release 1.3's routed layout, and release
1.1 one on release 1.0's. Neither is kept as a layout. Each is rebuilt from its
own release commit, which holds the ECO's stage scripts, and its final DEF is
checked against the sum kept here. Release 1.4 is laid out afresh by the
ordinary flow and uses none of these stages, but keeps release 1.3's ports,
pins, pin order and outline, so its abstract must still equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``release-1.3/``
     - release 1.3's versions of the RTL files that release 1.3.1 changed
   * - ``rtl-1.3.1.patch``
     - the RTL change that made release 1.3.1 from those files
   * - ``release-1.3.sha256``
     - the sum of release 1.3's final DEF, from run release-13
   * - ``release-1.3-lef.sha256``
     - the sum of release 1.3's abstract, from run release-13, which the
       abstract of every later release must equal (``make lef-check``)
   * - ``release-1.3.1.sha256``
     - the sum of release 1.3.1's final DEF, from run release-131
   * - ``release-1.1.sha256``
     - the sum of release 1.1's final DEF, from run release-11

Release 1.3
-----------

``make release-1.3`` unpacks commit 9067bbd into ``build/release-1.3/source``,
builds it there with its own make files at 8 threads, and stops unless the
final DEF matches ``release-1.3.sha256``. ``make signoff`` runs it first,
because the pin table check and sign-off's frozen check compare the new layout
with release 1.3's.

Release 1.3.1
-------------

``make release-1.3.1`` rebuilds the ECO. It is not part of ``make signoff``,
and you run it only to reproduce release 1.3.1. It needs the checked release
1.3 build, which it makes first if it is missing. Its steps are:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``release-1.3.1-build``
     - unpacks commit 6560ee8 into ``build/release-1.3.1/source`` once, and
       runs ``make synth gds`` there with ``FLOW_BUILD=build/eco`` on the
       release 1.3 build in ``build/release-1.3``
   * - ``release-1.3.1-check``
     - stops unless the ECO's final DEF matches ``release-1.3.1.sha256``
   * - ``release-1.3.1-rtl``
     - applies ``rtl-1.3.1.patch`` to a copy of ``release-1.3/`` and stops
       unless each file equals the commit's own ``rtl/`` file
   * - ``release-1.3.1-layers``
     - runs the commit's GDS layer comparison, which fails when a layer below
       M1 differs from release 1.3's
   * - ``release-1.3.1-timing``
     - runs the commit's timing of the ECO's paths, which fails on the entry
       latency of the ready outputs (588.2 ps against 447.7 ps at SS), a
       miss that release 1.3.1 lists as pending. The target passes only when
       the entry latency lines are the only failures.

``make entry-check-release-1.3.1`` runs this release's entry check on the
ECO's final layout, where it must fail on the bound.

Note that the patch is compared with release 1.3.1's RTL, not with ``rtl/``,
because ``rtl/`` has changed since.

Release 1.1
-----------

Commit cb166a6 holds everything that builds release 1.1: release 1.0's versions
of the five RTL files that it changed, the RTL patch, the base's sums and the
ECO's stage scripts. ``make release-1.1`` unpacks that commit into
``build/release-1.1/source``, builds the release there with its own make files
and compares the final DEF with ``release-1.1.sha256``.
