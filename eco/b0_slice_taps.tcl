# Taps of revision B0's change in A0's slice

# Nets by their names in A0's synthesized netlist. The A0 flow holds their
# drivers as synthesis made them from the repair behind the clock tree on,
# so that each net keeps its name and its cell. The slice's reset is found
# by its register in the change itself, because repair buffers it.
#
# Any change of the slice's synthesis renames these nets. Release 1.3's
# were found again from the previous list with scripts/map_taps.py, by the
# registers that reach each net and that it reaches, and the child decodes
# were told apart by their truth tables.
set tap_names [dict create \
  view_mask {
    u_match._0620_ u_match._0624_ u_match._0627_ u_match._0630_ u_match._0633_ u_match._0636_
    u_match._0639_ u_match._0642_ u_match._0645_ u_match._0648_ u_match._0651_ u_match._0654_
    u_match._0657_ u_match._0660_ u_match._0663_ u_match._0666_
  } \
  child_low {u_match._0576_ u_match._0579_ u_match._0594_ u_match._0586_} \
  child_high {u_match._0580_ u_match._0590_ u_match._0600_ u_match._0611_} \
  tag_equal u_match._0717_ \
  type_equal u_match._1410_ \
  not_filling u_match._0680_ \
  view_state_n {u_match._0239_ u_match._0240_} \
  first u_match._0621_ \
  keep u_match._1411_ \
  mismatch_d u_match._1520_ \
  mismatch_type u_match._1519_]

# Whether the OP_MISMATCH gate takes the type compare itself (true), as one
# synthesis of release 1.3 built it behind an OR5, or its complement
# (complement), as into the AND5 of this one
set mismatch_type_sense complement
