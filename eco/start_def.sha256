# SHA-256 of the routed top DEF of release 2.0 (commit 3dda369), the start of
# the metal-only change. The change stage stops if the rebuilt start differs.
c8fc9830d987075b60eb93295c63c069aea7ad922d27b3de2889b10f3b85714a
