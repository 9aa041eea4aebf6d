figure,report_mw,breakdown_mw,difference_mw,groups,rule
power_mw,61.518286,61.518286,0.000000,all,every instance of the power table
internal_power_mw,49.826098,49.826098,0.000000,all,column internal_w
switching_power_mw,11.675316,11.675316,0.000000,all,column switching_w
leakage_power_mw,0.016872,0.016872,0.000000,all,column leakage_w
clock_power_mw,14.346691,14.346691,0.000000,clock:*,"here the cells traced from each root, there the cells with a clock on an output pin less the clock pads"
sequential_power_mw,20.243783,20.243783,0.000000,registers,"the report's registers less the SRAMs, which it moves to macros, as here"
combinational_power_mw,6.252990,6.252990,0.000000,logic+fill_tap_tie,the report also counts the bond pads (LEF class COVER) as combinational
macro_power_mw,20.112226,20.112226,0.000000,sram,the SRAM macros
pad_power_mw,0.562596,0.562596,0.000000,pads,"here every pad ring cell; the report takes LEF class PAD only, so bond pads count there as combinational"
