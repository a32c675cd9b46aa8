Release sums
============

``release-1.1.sha256`` holds the sum of release 1.1's final DEF, from run
release-11 (``runs/release_1_1.rst``). Release 1.1 was a functional ECO on
release 1.0's routed layout, and its commit cb166a6 holds everything that
builds it: release 1.0's versions of the five RTL files that it changed, the
RTL patch, the base's sums and the ECO's stage scripts.

``make release-1.1`` unpacks that commit into ``build/release-1.1/source``,
builds the release there with its own make files (the base, its check against
release 1.0's sums, the ECO to its final stage) and compares the final DEF
with ``release-1.1.sha256``. Release 1.2 keeps release 1.1's ports, pins, pin
order and outline, and sign-off's frozen check compares them with that DEF.
