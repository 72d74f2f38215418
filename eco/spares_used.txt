# spares that the release 1.4 revision uses, as eco/refused.tcl chooses them
spare_25_a21oi_1_0
spare_25_inv_2_0
spare_25_nor2_1_0
spare_25_nor2_1_1
spare_25_sdfrbpq_1_0
