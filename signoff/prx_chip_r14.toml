# Sign-off configuration that compares release 1.4's RTL with release 2.0's synthesized netlist

# make release-1-4-rtl runs only its RTL comparison, with release 1.4's design file taken from its commit
# (-D design=...) and the floorplan's database, which holds the synthesized netlist (-D odb=...). Every other setting
# is the chip's own.
include = "signoff/prx_chip.toml"
name = "prx_chip-release_1_4"
