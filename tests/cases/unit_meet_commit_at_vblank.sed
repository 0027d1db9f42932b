# The copy also takes the commits of its own start cycle
s/        \.committed            (committed),/        .committed            (committed | commit),/
