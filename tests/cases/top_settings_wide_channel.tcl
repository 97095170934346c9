# East bank column 1.008 um further west, which widens the read-return channel to 12.888 um
set east_bank_x [expr { $east_bank_x - 1.008 }]
