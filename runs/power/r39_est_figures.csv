figure,report_mw,breakdown_mw,difference_mw,groups,rule
power_mw,87.808979,87.808979,0.000000,all,every instance of the power table
internal_power_mw,71.792515,71.792515,0.000000,all,column internal_w
switching_power_mw,15.998668,15.998668,0.000000,all,column switching_w
leakage_power_mw,0.017796,0.017796,0.000000,all,column leakage_w
clock_power_mw,31.549006,31.549006,0.000000,clock:*,"here the cells traced from each root, there the cells with a clock on an output pin less the clock pads"
sequential_power_mw,28.875277,28.875277,0.000000,registers,"the report's registers less the SRAMs, which it moves to macros, as here"
combinational_power_mw,6.710234,6.710234,0.000000,logic+fill_tap_tie,the report also counts the bond pads (LEF class COVER) as combinational
macro_power_mw,20.112888,20.112888,0.000000,sram,the SRAM macros
pad_power_mw,0.561574,0.561574,0.000000,pads,"here every pad ring cell; the report takes LEF class PAD only, so bond pads count there as combinational"
