# plain names for the scan port buffers
# The scan stitch names its port buffers and their nets after the ports, as in scan_in[8]_buffer. Readers of
# the extracted parasitics take such a name for a bus bit and leave its pins unannotated, so a name with
# brackets inside becomes scan_in_8_buffer.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {[regexp {\[\d+\].} $name]} {
        $object rename [string map {[ _ ] {}} $name]
        incr renamed
    }
}
puts "plain_names: $renamed names changed"
