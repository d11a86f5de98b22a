# LIBRARIES
# The first file sets the units (ps, fF). The macros come last because their own views are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# CELL CHOICE
# Every register must have a scan twin (SDFH, QN only), so plain flops map to DFFHQN. DFFHQx4 and the
# falling-edge and latch cells have none. Scan cells come later in layout, and the fractional sizes are
# barred as the platform bars them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# REGISTERS
# Registers keep their names and polarity and are never merged, so the RTL comparison in sign-off and the
# equivalence jobs pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
