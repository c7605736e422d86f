# hvar-fru partitions as black boxes, before their views exist

[[macro]]
name = "fru_context"

[[macro]]
name = "fru_bank"
