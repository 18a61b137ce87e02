/^sink\t.*\tregister\t3\t/s/\t[^\t]*$//
