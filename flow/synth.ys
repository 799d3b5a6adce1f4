# ============================================================================
# synth.ys  whole-image synthesis for the LFE5U-85F
# ============================================================================
# The RTL is read by the caller from rtl/files.f.

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# abc9 is the only LUT mapper of synth_ecp5 in this Yosys release, so no
# -abc9 option is given. Comparisons with a constant go to LUTs, because
# nextpnr packs every short carry chain with extra CCU2 cells at its ends.
synth_ecp5 -top fdf_top -nowidelut -cmp2softlogic -json build/flow/fdf_top.json

# ----------------------------------------------------------------------------
# Checks and counts
# ----------------------------------------------------------------------------
check -assert
tee -q -o build/flow/synth_stat.txt stat
