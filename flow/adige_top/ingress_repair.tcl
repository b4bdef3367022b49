# REPAIR BUFFERS OF THE INGRESS
# Buffers that repair added inside the ingress join its group, so that the
# legaliser keeps them in the ingress band.
set block [ord::get_db_block]
set group [$block findGroup ingress]
set added 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress[./]} [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr added
  }
}
utl::info FLW 164 "$added repair cells added to the ingress band"
