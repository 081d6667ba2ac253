# ============================================================================
# canonicalize.tcl : hardened partitions as black boxes
# ============================================================================

# The reader gives each partition instance a module of its own. Every
# instance takes the plain module name, which then becomes a black box that
# keeps only the ports. Black-boxing in the reader instead would copy the
# partitions' inner parameters onto each instance.
foreach block {xtile xacc} {
  set copies [tee -q -s result.string select -list-mod "$block\$*"]
  setparam -type $block "t:$block\$*"
  yosys rename [lindex $copies 0] $block
  blackbox $block
}
hierarchy -top xeng
