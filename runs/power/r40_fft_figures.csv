figure,report_mw,breakdown_mw,difference_mw,groups,rule
power_mw,73.251196,73.251196,0.000000,all,every instance of the power table
internal_power_mw,49.415278,49.415278,0.000000,all,column internal_w
switching_power_mw,23.819041,23.819041,0.000000,all,column switching_w
leakage_power_mw,0.016878,0.016878,0.000000,all,column leakage_w
clock_power_mw,14.558240,14.558240,0.000000,clock:*,"here the cells traced from each root, there the cells with a clock on an output pin less the clock pads"
sequential_power_mw,21.816849,21.816849,0.000000,registers,"the report's registers less the SRAMs, which it moves to macros, as here"
combinational_power_mw,8.806268,8.806268,0.000000,logic+fill_tap_tie,the report also counts the bond pads (LEF class COVER) as combinational
macro_power_mw,16.817323,16.817323,0.000000,sram,the SRAM macros
pad_power_mw,11.252516,11.252516,0.000000,pads,"here every pad ring cell; the report takes LEF class PAD only, so bond pads count there as combinational"
