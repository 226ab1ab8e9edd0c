# FINAL REPORT HOOK
# OpenSTA does not find an instance whose own name holds brackets when it reads a SPEF back,
# so sign-off's power run stopped on the scan output buffers, which the scan stitching had
# named after their ports (scan_out[i]_buffer). The stitching now names them scan_out_i_buffer;
# a database stitched before that has them renamed here, ahead of the netlist and the SPEF.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_out\[([0-9]+)\]_buffer$} [$inst getName] -> chain]} {
    $inst rename scan_out_${chain}_buffer
    incr renamed
  }
}
utl::info FLW 971 "Renamed $renamed scan output buffers"
