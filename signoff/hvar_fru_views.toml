# hvar-fru partitions as hardened blocks

[[macro]]
name = "fru_context"
lef = "build/fru_context/fru_context.lef"
gds = "build/fru_context/6_final.gds"
lib = { slow = "build/fru_context/fru_context_slow.lib", typical = "build/fru_context/fru_context_typical.lib", fast = "build/fru_context/fru_context_fast.lib" }

[[macro]]
name = "fru_bank"
lef = "build/fru_bank/fru_bank.lef"
gds = "build/fru_bank/6_final.gds"
lib = { slow = "build/fru_bank/fru_bank_slow.lib", typical = "build/fru_bank/fru_bank_typical.lib", fast = "build/fru_bank/fru_bank_fast.lib" }

