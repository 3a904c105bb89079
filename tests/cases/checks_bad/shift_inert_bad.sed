# Tie the enable of bank A0 high, so that scan_en no longer gates it
/\\u_bank_a0\.u_sram /,/;/s/\.ce_in([^)]*)/.ce_in(1'b1)/
