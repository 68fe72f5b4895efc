include flow/Makefile
