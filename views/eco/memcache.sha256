# SHA-256 of the views that make views-sums-update read in build/memcache_eco/views.
cc75b94ec30259d74424821b4be7768e37a2b026e3d4d61c47a06e093b6aaec3  memcache.lef
55abcba42bf5aed97ff04da0e017f7d6a4c9e4df06b761616964163bba487454  memcache_slow.lib
27a4d4bd8a9bffa49b1b3e47f52da750bf805a2fe013aa8c95a500bcda8e36b5  memcache_typical.lib
a0a771b2e2d64a3189682972a52cdea1edfb7baf943ec511c0317a44611dc8a8  memcache_fast.lib
b990f57ae0ceed2ddb036a7abf9b775c0a8fecf3571955f5223a88c15d1031a0  memcache.func.sdc
be7f14a6040095778f700ee4f5a9bb44c6854cb07e5c5b4ccda5b682055f2df3  memcache.v
a22bf66ef72122296d6f607a14dd75e1daec72843466137bf317f7d12ca2a208  memcache.gds
fece44988bd350c51036bd8a02f277a109caec3bafb3e9325040bf91599fda6c  memcache_slow.spef
1a47d8018e86cf801d906718ed42e9abb1222c27fceea090344c0a0bc18ec26a  memcache_typical.spef
56f3fef3f47cde38588ecdf526c398ea487ab791104967375a1e03a0a667e416  memcache_fast.spef
