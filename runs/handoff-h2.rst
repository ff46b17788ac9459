.. =============================================================================
.. handoff-h2.rst  Hand-off views of the int-2 layouts
.. =============================================================================

===============================================
handoff-h2  Hand-off views of the int-2 layouts
===============================================

1 Build
=======

``.ci/run`` built every level in a fresh clone of commit 6e2ee77 with an
empty HOME, and passed all 48 checks in 31 minutes. ``make handoff-views``
then wrote the hand-off views of those layouts, and the text views in
``views/`` were committed from them. The flow of commit 6e2ee77 is that of
commit bccf83f, so these are the layouts of run int-2.

2 Repeatability
===============

The layouts of run int-2 came from another fresh clone, of commit bccf83f.
The final files of both builds are compared below by the first digits of
their SHA-256 checksums.

==========  ==============  ==============  ==============
Level       6_final.v       6_final.spef    6_final.def
==========  ==============  ==============  ==============
ttc_bank    7efd4b1ed95a    dd5e168c4280    c810ac449739
ttc_root    220831545402    dccf11c7cb41    e3c90bc76530
ttc         07fff925f841    753f4b4c87c2    f75117695e8c
==========  ==============  ==============  ==============

Each checksum was the same in both builds. The views were written a second
time, by ``make handoff-views`` in a third checkout that took the first
build's databases, after the manifest's fields were corrected (commit
b73b597). Every view and every checksum in the manifest was unchanged, and
sign-off's rebuilt check passed at every level on the first and on the
second writing.

3 Not checked
=============

The GDS files of the two builds were not compared, since their dates
differ. The manifest's second checksum, with the dates zeroed, was not
computed for the build of commit bccf83f.
