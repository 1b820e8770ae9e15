Partition at 1.000 ns by threshold-voltage ECO (probe)
======================================================

A probe of the ECO stage with its setup part (``ECO_SETUP=1``, commit ``806fd07``) on the routed
partition of ``pe_signoff_3``, in a folder of its own under ``/var/cache``, at 1.000 ns (the B0 clock)
with the slow, typical and fast corners from one extraction of the routed layout. Its database was
not written into the flow and not signed off; the signed-off partition is unchanged. Its lines::

    before       slow     setup    -18.8 ps  tns     -76.3 ps  hold      3.4 ps
    SLVT share before the setup swaps: 19.2%
    setup round 1: 9 endpoints short at the slow corner
    setup round 1: 17 swaps
    setup round 2: 0 endpoints short at the slow corner
    setup swaps: 17; SLVT share after them: 19.2%
    hold swaps: 3
    after        slow     setup      0.3 ps  tns       0.0 ps  hold      3.4 ps

Nine endpoints were short, and 17 cells went one flavour faster (L to SL for most), with no move and
no new wire. So the routed partition reaches the B0 clock at the slow corner by the ECO stage's own
reading, with 0.3 ps to spare. Sign-off at 1.000 ns has not been run: the locked limits are A0's.
