# Own checks of the 6.5 ns grade
