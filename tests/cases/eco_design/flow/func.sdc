# the copy's own constraints
