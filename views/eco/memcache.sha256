# SHA-256 of the views of the 850 MHz ECO database, run J4, as the hand-off notes list them
# (section 2). make views-sums-update writes this file again from a build.
ee9d9b3a3c40f2af243926db6faf8fdfeae362e3ad7a113c6531daee75a50fa2  memcache.lef
c6586ece22ef592894a6a1a6899612f638c724e8bf888138584441d039717b75  memcache_slow.lib
d71655846da6b5567224cdab3c0d479471133387a60a359cc12e098c8eb9ab5b  memcache_typical.lib
c8372cf0a1c651bee6e4a9b5ee2089222102e0bdaa6e224b8a13a56db3fe6b46  memcache_fast.lib
caaaa0beba545c1a4f255f59de0e0d64d49499e6497a82f50bbdd91b4c5f4f6f  memcache.func.sdc
7b99fe57f9e47e1d2e3783b1604239bf6844b2185a3868f80b94d82e89c70028  memcache.v
b8f83a6306d278d4fdb274c45e7f1e7727b96f82cd5234a025b2691048956e9e  memcache.gds
2d3ef7fe2757f9144ee741192bb1ea79f4c5a3df8dcf0f15ee4d80435499731a  memcache_slow.spef
e3ff9f2ad82c645855764942bdc53234e4455075c3a5b9277767c5061a08a945  memcache_typical.spef
00502e1934f6b64d505d224c9765a95878559de4ecf4ebd3a1f2ecc052a11f16  memcache_fast.spef
