# ============================================================================
# ecc_flag_kept.sed  ECC flag of a group never cleared at a close
# ============================================================================

/end else if (close) begin/{n;s/ecc_flag <= 1'b0;/ecc_flag <= ecc_flag;/}
