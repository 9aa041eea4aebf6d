figure,report_mw,breakdown_mw,difference_mw,groups,rule
power_mw,107.720399,107.720399,0.000000,all,every instance of the power table
internal_power_mw,76.868917,76.868917,0.000000,all,column internal_w
switching_power_mw,30.833682,30.833682,0.000000,all,column switching_w
leakage_power_mw,0.017800,0.017800,0.000000,all,column leakage_w
clock_power_mw,34.304982,34.304982,0.000000,clock:*,"here the cells traced from each root, there the cells with a clock on an output pin less the clock pads"
sequential_power_mw,33.392262,33.392262,0.000000,registers,"the report's registers less the SRAMs, which it moves to macros, as here"
combinational_power_mw,11.952784,11.952784,0.000000,logic+fill_tap_tie,the report also counts the bond pads (LEF class COVER) as combinational
macro_power_mw,16.818884,16.818884,0.000000,sram,the SRAM macros
pad_power_mw,11.251488,11.251488,0.000000,pads,"here every pad ring cell; the report takes LEF class PAD only, so bond pads count there as combinational"
