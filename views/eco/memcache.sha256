# SHA-256 of the views that make views-sums-update read in build/memcache_eco/views.
688003c998572b64d0a5342d72f7da285386959e786027c1c01a7be67aca42ad  memcache.lef
a019d95f911cb09a99e363b3ec9b4873a761e381439549150156f507b34c7792  memcache_slow.lib
e515a89bf2af7c88b09234347591c2fc7bcfaf4eb31c8dfcb47e76db5c808dbb  memcache_typical.lib
2f1f001eb66e8a9908c39117232f6425f9d55bdad21e381b816b5edf9df06d4c  memcache_fast.lib
1039448b0f632fcf12a1f1aa9ddd8673704923cae3e7432adfcd080a307e8f78  memcache.func.sdc
a2e356dcde589d805f0b1bfe15d5d1bee21090fc9d60637ca9936d0238dea4fd  memcache.v
480e7180c3558db4d5a74ff2007265f1bff8464a22745179aa0d7f0765e10329  memcache.gds
b564e1a0b9844450c4b6d1ae8eb4ad5461eb52ff9f45f55f86d2bcf8b1d42c61  memcache_slow.spef
16346b42a3fc7d139e68824f91946a37e1623dba490646cadd813769ce9d7300  memcache_typical.spef
fb3db092f56f38b65604d2351e641b6aa948d6adacb88fbd80a1d0decaf5ff00  memcache_fast.spef
