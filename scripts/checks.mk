# own checks on netlists and layouts
