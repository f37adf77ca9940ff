# routing: the first grade's settings
