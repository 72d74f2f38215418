# spares that the release 1.5 revision uses, as eco/core_reset.tcl chooses them
spare_25_buf_2_0
spare_25_inv_2_1
spare_25_nand2_1_0
spare_25_nand2_1_1
