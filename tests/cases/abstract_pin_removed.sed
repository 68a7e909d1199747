# Bad abstract: the out_last pin taken out
/^  PIN out_last$/,/^  END out_last$/d
