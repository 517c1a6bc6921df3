# Cut a session's results short after its setup line
/^hold\t/,$d
