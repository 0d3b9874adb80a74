s/^\( *wire \)\[4:0\]\(   overflow_insert_count = bank_overflow_inserts\[write_set\*5 +: 5\];\)$/\1[5:0]\2/
