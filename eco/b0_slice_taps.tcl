# Taps of revision B0's change in A0's slice

# Nets by their names in A0's synthesized netlist. The A0 flow holds their
# drivers as synthesis made them from the repair behind the clock tree on,
# so that each net keeps its name and its cell. The slice's reset is found
# by its register in the change itself, because repair buffers it.
#
# Release 1.3's synthesis renamed the nets. scripts/map_taps.py found each
# net of release 1.2's list again by the registers that reach it and that it
# reaches, and the child decodes were told apart by their truth tables.
# OP_MISMATCH's D is now the inverse of an OR5 that takes the type compare
# itself, where it was an AND5 that took its complement.
set tap_names [dict create \
  view_mask {
    u_match._0631_ u_match._0635_ u_match._0638_ u_match._0641_ u_match._0644_ u_match._0647_
    u_match._0650_ u_match._0653_ u_match._0656_ u_match._0659_ u_match._0662_ u_match._0665_
    u_match._0668_ u_match._0671_ u_match._0674_ u_match._0677_
  } \
  child_low {u_match._0587_ u_match._0590_ u_match._0605_ u_match._0597_} \
  child_high {u_match._0591_ u_match._0601_ u_match._0611_ u_match._0622_} \
  tag_equal u_match._0737_ \
  type_equal u_match._0700_ \
  not_filling u_match._0692_ \
  view_state_n {u_match._0239_ u_match._0240_} \
  first u_match._0632_ \
  keep u_match._1413_ \
  mismatch_d u_match._0739_ \
  mismatch_type u_match._0700_]

# Whether the OP_MISMATCH gate takes the type compare itself (true) or its
# complement (complement)
set mismatch_type_sense true
