57f584ceefffe0611d4359e5e7ee0ccf
