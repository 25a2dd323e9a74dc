# rxfe reference model package
