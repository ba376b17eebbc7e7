# SHA-256 of the views that make views-sums-update read in build/memcache_eco/views.
688003c998572b64d0a5342d72f7da285386959e786027c1c01a7be67aca42ad  memcache.lef
2a7571b65df6902b5f743b5212a1e79d01237316a35c0707521921e864afc154  memcache_slow.lib
37c3c4760c42847bda88b4310c44e7c8ca5c65673942e40ef896d4eff8350f19  memcache_typical.lib
cdba49a297cb5e4726634eb4f7071c961e39cf3c33908b607efd58d1eaec624b  memcache_fast.lib
1039448b0f632fcf12a1f1aa9ddd8673704923cae3e7432adfcd080a307e8f78  memcache.func.sdc
a0a0b794bd6e659e7a82fb5a2134cbf253b0e6579942733e76cac8d8c2e1805f  memcache.v
06f4f9377c5fb7ecb51e593ac2f82c52ead8f4836a1c0ffe73a4761d9e7a511d  memcache.gds
4ffac377ffa3ae90fcbfb00066d4e75cd700a818ce83892a9f1bfe01a91eda82  memcache_slow.spef
77984de9b182d9f393e9c408599b7df34d545987a49c2f180c0a6f2ff649ae03  memcache_typical.spef
fd935f12cda9bc625e9985a417ee6dfa15a6f049837961009aa026ebe0076160  memcache_fast.spef
