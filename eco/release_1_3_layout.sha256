3c29814b4a4dbcf792dbbf6e29bc990ced1d1724ce0ec78c39bd6b3b399f4ad0  prx_chip.odb
d66489c5350e5dd4f05ecb345d2ee637d50cf15f90d6c5c0c349fd802afce974  prx_chip.def
38461e76965756b0c7177bc8c27abe401ff51e25ab3a7cf3b1f02034ebb1258c  prx_chip.v
d87425e26600a7f285def636649706e2bbf001d8426021181acbc98904a10283  prx_chip_power.v
