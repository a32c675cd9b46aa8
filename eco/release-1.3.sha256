2ce56c23d872d644edffa2430ae08cba781fcfb927a92fab6baa1bcc11493064  flow/final/utx.def
