# Sourced by the equivalence scripts: the slow-corner libraries of synthesis, in the array libs and as
# --lib options in lib_flags.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz)")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeram7_256x32.lib")

lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
