# ==============================================================================
# plan.tcl : gate-level plan of the portrait's metal-only ECO
# ==============================================================================

# Block specification, section 18. Names are those of the routed database
# of part A, which the frozen check holds.

# Spares used, and what each makes
set eco_spares {
  spare_5_nand_0  "column count not zero"
  spare_25_inv_0  "inverted idle term"
  spare_25_nor_0  "idle term with no open estimate"
  spare_23_nor_0  "paddr[3:2] zero"
  spare_23_nor_1  "paddr[5:4] zero"
  spare_23_inv_0  "read data bit 0"
  spare_23_aoi    "inverted read data bit 0 with the ID term"
}

# Spare inputs, each taken off its island's tie net
set eco_inputs {
  spare_5_nand_0/A  u_h_port._001_
  spare_5_nand_0/B  u_h_port._002_
  spare_25_inv_0/A  u_apb_regs._0492_
  spare_25_nor_0/A  eco2_idle_n
  spare_25_nor_0/B  eco2_open
  spare_23_nor_0/A  net4868
  spare_23_nor_0/B  net4869
  spare_23_nor_1/A  net4870
  spare_23_nor_1/B  net4871
  spare_23_inv_0/A  u_apb_regs._0294_
  spare_23_aoi/A1   eco2_index_low_zero
  spare_23_aoi/A2   eco2_index_high_zero
  spare_23_aoi/B1   eco2_read_bit
  spare_23_aoi/B2   eco2_read_bit
}

# Spare outputs and their new nets
set eco_outputs {
  spare_5_nand_0/Y  eco2_open
  spare_25_inv_0/Y  eco2_idle_n
  spare_25_nor_0/Y  eco2_idle
  spare_23_nor_0/Y  eco2_index_low_zero
  spare_23_nor_1/Y  eco2_index_high_zero
  spare_23_inv_0/Y  eco2_read_bit
  spare_23_aoi/Y    eco2_read_bit_n
}

# Cut pins: net before, net after
set eco_cuts {
  u_apb_regs._0791_/A  u_apb_regs._0492_  eco2_idle
  u_apb_regs._0592_/B  u_apb_regs._0294_  eco2_read_bit_n
}

# Nets routed again: the existing nets whose pins change, and the new nets
set eco_rerouted {
  u_h_port._001_ u_h_port._002_ u_apb_regs._0492_ u_apb_regs._0294_
  net4868 net4869 net4870 net4871
  spare_5_low spare_23_low spare_25_low
  eco2_open eco2_idle_n eco2_idle eco2_index_low_zero eco2_index_high_zero
  eco2_read_bit eco2_read_bit_n
}
