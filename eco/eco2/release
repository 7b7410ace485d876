2.1
