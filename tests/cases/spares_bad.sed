# one island's cells left movable, and one spare flop's clock off its tie
s/^\( *- spare_01_[^ ]* [^ ]* + \)FIXED/\1PLACED/
s/ ( spare_02_sdfrbpq_1_1 CLK )//
