# Leave the pin req_valid out of the abstract
/^  PIN req_valid$/,/^  END req_valid$/d
