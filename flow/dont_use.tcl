# Flip-flops and clock gates stay LVT

# Repair may move logic to SLVT, but the registers and the clock tree's gates
# keep the LVT flavour that their hold and clock figures are set for.
set_dont_use [get_lib_cells {*/DFF*_ASAP7_75t_SL */SDF*_ASAP7_75t_SL */ICG*_ASAP7_75t_SL */DHL*_ASAP7_75t_SL */DLL*_ASAP7_75t_SL}]
