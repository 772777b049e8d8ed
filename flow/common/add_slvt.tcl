# ============================================================================
# add_slvt.tcl : SLVT cells for a repair on a database without them
# ============================================================================

# The top is built from LVT and RVT. Its repair on the routed database may
# swap cells on the failing paths to SLVT, so the SLVT library is read into
# a database that lacks it. The Liberty files come with ASAP7_USE_VT.
if {[env_var_exists_and_non_empty REPAIR_ADD_SLVT]
    && [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
