# Cells kept out of repair

# Keep sg13g2_buf_1 out of the resizer's buffer trees
# Its edge passed 1 ns at the slow corner on the scan enable's fanout nets, so fanout trees start at sg13g2_buf_2.
# Global placement, the placement stage's resizer, the clock step's repair and global route each read this.
set_dont_use [get_lib_cells sg13g2_buf_1]
