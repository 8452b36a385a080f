# the copy's own flow setup
