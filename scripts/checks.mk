# the project's own checks of targets that sign-off does not measure
